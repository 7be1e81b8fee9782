source $::env(SCRIPTS_DIR)/load.tcl
# the stock script that reads Liberty unsets a variable named corner
set view_corner $::env(VIEW_CORNER)
set top $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

# constraints of one mode, as sign-off reads them, written flat
if { [info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) != "" } {
  set mode $::env(VIEW_MODE)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${top}_$corner.spef
  }
  set ::clock_tree_built 1
  # the chip's functional mode holds scan_en and test_mode low, as sign-off does
  if { $mode == "func" } {
    set ::HOLD_TEST_INPUTS 1
  }
  source [file join [file dirname $::env(VIEW_SDC)] $mode.sdc]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${top}_$mode.sdc
  puts "views: $mode constraints written to $views"
  exit
}

# The timing view is written from the constraints without their driving
# cells, which name the slow library and would fold a driver into each arc.
# They are left out before the constraints are read, since a session of the
# fast corner alone has no slow library to find.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set kept [open $views/${top}_model.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $kept $line
  }
}
close $source
close $kept

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $views/${top}_model.sdc
set_propagated_clock [all_clocks]
read_spef $views/${top}_${view_corner}.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model $views/${top}_${view_corner}.lib
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
puts "views: $view_corner written to $views"
