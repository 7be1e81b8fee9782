source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/via_resistance.tcl

# The timer sees an extraction only once it is written and read back as
# SPEF. Without that it falls back to estimates from the placement, and the
# repair below would undo buffers that the routed wires need. Each corner
# reads its own copy with the kit's capacitance spread applied (1.12 at the
# slow corner, 0.88 at the fast one), as sign-off extracts it: with one
# nominal SPEF for both, this session read the tile-to-window wires up to
# 0.23 ns better than sign-off (run 08).
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(ECO_TO)/6_eco.spef
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(ECO_TO)/6_eco_$corner.spef
    set stream [open $spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $spef
  }
}

# timing on the routed layout, with the budgets counted from the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_for_timing
puts [format "eco: before, setup %.3f ns (total %.3f ns), hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# A round: the fillers make way, repairs buffer and size, the touched cells
# are legalized and only the nets they changed are routed again. Setup is
# repaired to a small margin for what sign-off's own timer still reads
# differently, and capacitance and slew to a quarter and a fifth below their
# limits, since the round's new wires are routed only after it. The round's new buffers into an SRAM
# join the tile's fence, or legalization can leave them beyond the strips
# (a hold buffer of an SRAM address was put 350 um away). Cells placed
# before the round stay where they are.
source $::env(FLOW_DIR)/regroup.tcl
set setup_options [expr { [info exists ::env(ECO_SETUP_REPAIR)] ? $::env(ECO_SETUP_REPAIR) : "" }]
set hold_options [expr { [info exists ::env(ECO_HOLD_REPAIR)] ? $::env(ECO_HOLD_REPAIR) : "" }]
proc eco_round { round design } {
  global setup_options hold_options
  remove_fillers
  set before [llength [[ord::get_db_block] getInsts]]
  set old_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set old_cells $inst 1
  }
  global_route -start_incremental
  if { $design } {
    repair_design -cap_margin 25 -slew_margin 20
  }
  repair_timing -setup -setup_margin 0.1 -skip_size_down {*}$setup_options -verbose
  # Sign-off read a scan shift path into a gated branch 0.074 ns worse
  # than this session does (run 09), so hold is repaired to 0.12 ns here.
  repair_timing -hold -hold_margin 0.12 {*}$hold_options -verbose
  set new_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $old_cells $inst] } {
      dict set new_cells $inst 1
    }
  }
  regroup 1 $new_cells
  detailed_placement
  if { $design } {
    repair_design -cap_margin 25 -slew_margin 20
    detailed_placement
  }
  global_route -end_incremental
  puts "eco: round $round, [expr { [llength [[ord::get_db_block] getInsts]] - $before }] cells added"
  detailed_route -output_drc $::env(ECO_REPORTS)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_for_timing
  puts [format "eco: after round %d, setup %.3f ns (total %.3f ns), hold %.3f ns" $round \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# The first round's repairs time the nets they change by estimate. A net
# from the band to a tile runs round the strips, 930 um where the estimate
# saw 320, and a gate the round had resized left setup at -0.455 ns once
# routed (run 13). While the routed layout misses, a round without the
# design repair mends it on the extracted wires.
eco_round 1 1
for { set round 2 } { $round <= 3 } { incr round } {
  if { [worst_slack -max] >= 0.05 && [worst_slack -min] >= 0.05 } {
    break
  }
  eco_round $round 0
}
puts [format "eco: after, setup %.3f ns (total %.3f ns), hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_clock_lead $::env(ECO_REPORTS)/6_clock_lead.rpt
check_antennas -report_file $::env(ECO_REPORTS)/6_eco_antennas.log

source $::env(FLOW_DIR)/unique_names.tcl

write_db $::env(ECO_TO)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_TO)/6_1_fill.sdc
file copy -force $::env(ECO_TO)/6_1_fill.sdc $::env(ECO_TO)/6_final.sdc
