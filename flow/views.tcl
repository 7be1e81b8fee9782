source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set top $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# The timing view is written from the constraints without their driving
# cells, which name the slow library and would fold a driver into each arc.
set ::clock_tree_built 1
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set kept [open $views/${top}_model.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $kept $line
  }
}
close $source
close $kept
read_sdc $views/${top}_model.sdc

# The kit's extraction rules are nominal, so each corner's capacitance is
# scaled by its RC spread: 1.12 at slow, 0.88 at fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${top}_${corner}.nominal.spef
set scale [dict get {slow 1.12 fast 0.88} $corner]
set nominal [open $views/${top}_${corner}.nominal.spef]
set text [read $nominal]
close $nominal
regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
set spef [open $views/${top}_${corner}.spef w]
puts -nonewline $spef $text
close $spef
file delete $views/${top}_${corner}.nominal.spef
read_spef $views/${top}_${corner}.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model $views/${top}_${corner}.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $views/$top.sdc
}
puts "views: $corner written to $views"
