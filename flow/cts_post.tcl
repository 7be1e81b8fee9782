source $::env(FLOW_DIR)/regroup.tcl
source $::env(FLOW_DIR)/clock_lead.tcl

# Port budgets count from the mean clock arrival once the tree exists, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a clock whose tree was left unbuilt, with its registers still on the
# port's net, gets a buffer at its root
foreach clock {core_clk tck} {
  set net [[ord::get_db_block] findNet $clock]
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isSequential] } {
      incr sinks
    }
  }
  if { $sinks > 8 } {
    insert_buffer -net $clock -buffer_cell sg13g2_buf_8 -buffer_name ${clock}_root -net_name ${clock}_tree
    utl::warn FLW 752 "the tree builder left $clock unbuilt; a root buffer was added"
  }
}

# The tree's buffers that legalization left outside their tile go back in
# before the lead is measured, since the long wires to them would count.
regroup
detailed_placement
estimate_parasitics -placement
report_clock_lead $::env(REPORTS_DIR)/4_clock_lead_tree.rpt
make_clock_lead $::env(SRAM_CLOCK_LEAD)
detailed_placement
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
regroup 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_lead $::env(REPORTS_DIR)/4_clock_lead.rpt
puts [format "clock tree: setup %.3f ns (total %.3f ns), hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_def $::env(RESULTS_DIR)/4_cts.def
