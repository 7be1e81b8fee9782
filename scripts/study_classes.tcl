# worst setup path of each path class that a name pattern can select, in
# one mode at one corner, on sign-off's extraction, as JSON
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

set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set collars [get_cells -hierarchical g_bank*.u_sram.u_collar.*]
set tap [get_cells -hierarchical u_tap.*]
set classes [list \
  sram_out [list -through $macro_outputs] \
  sram_in [list -to $macro_inputs] \
  bist_collar [list -to [get_pins -of_objects $collars -filter "direction == input"]] \
  tap_to_core [list -from [get_clocks tck] -to [get_clocks core_clk]] \
  core_to_tap [list -from [get_clocks core_clk] -to [get_clocks tck]] \
  tap [list -to [get_pins -of_objects $tap -filter "direction == input"]] \
  inputs [list -from [all_inputs -no_clocks]] \
  outputs [list -to [all_outputs]] \
]
set out [open $::env(STUDY_OUT) w]
puts $out "{"
set first 1
foreach { name selection } $classes {
  set text [with_output_to_variable report [list report_checks {*}$selection -path_delay max -group_path_count 1 \
    -format json]]
  if { !$first } {
    puts $out ","
  }
  set first 0
  puts $out "\"$name\": $report"
}
puts $out "}"
close $out
