# clock arrival at every register and macro clock pin, one mode and corner,
# on sign-off's extraction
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

set out [open $::env(STUDY_OUT) w]
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  puts $out "[get_full_name $pin]\t$arrival"
}
foreach inst [get_cells -hierarchical *] {
  if { [get_property [get_lib_cells -of_objects $inst] name] == "RM_IHPSG13_1P_64x64_c2_bm_bist" } {
    set pin [get_pins [get_full_name $inst]/A_CLK]
    puts $out "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
  }
}
close $out
