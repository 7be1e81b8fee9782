# worst path to each endpoint within a slack window, in one mode at one
# corner, on sign-off's extraction, as JSON for study_paths.py
foreach lib $::env(STUDY_LIBS) {
  read_liberty $lib
}
read_db $::env(STUDY_ODB)
read_spef $::env(STUDY_SPEF)

set ::clock_tree_built 1
foreach { name value } $::env(STUDY_VARS) {
  set ::env($name) $value
  set ::$name $value
}
source $::env(STUDY_SDC)

set check $::env(STUDY_CHECK)
report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(STUDY_SLACK_MAX) -format json -fields {capacitance slew fanout} > $::env(STUDY_OUT)
