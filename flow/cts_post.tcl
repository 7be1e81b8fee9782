source $::env(FLOW_DIR)/regroup.tcl
source $::env(FLOW_DIR)/regions.tcl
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

# The tree builder bounds the leaves at eight loads but not the nets above
# them: a tap or a gate's driver can be left with up to 50 leaf buffers,
# against the library's fanout limit of 8. Each such net gets one more level,
# with its loads grouped along the longer side of their spread.
set split 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^(spine_tap|band_tap|tile_tap|sram_tap|tile_branch|sram_branch|band_branch|clock_root|gate_drive|tile_lead|clkbuf_)} [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm != $output } {
      lassign [pin_location $iterm] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -real -index $axis $loads]
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set members [lrange $loads $first [expr { $first + $size - 1 }]]
    set names [lmap load $members { expr { "[get_name [[lindex $load 0] getInst]]/[[[lindex $load 0] getMTerm] getName]" } }]
    set x [expr { [tcl::mathop::+ {*}[lmap load $members { lindex $load 1 }]] / [llength $members] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $members { lindex $load 2 }]] / [llength $members] }]
    set buffer [insert_buffer -load_pins [get_pins $names] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name clock_split -net_name clock_split_clock]
    set buffer [[ord::get_db_block] findInst [get_name $buffer]]
    if { [$inst getGroup] != "NULL" } {
      [$inst getGroup] addInst $buffer
    }
    $buffer setDoNotTouch 1
    incr split
  }
}
puts "clock tree: $split buffers added under drivers of more than 8 loads"

# The tree's buffers that legalization left outside their tile go back in
# before the lead is measured, since the long wires to them would count.
regroup
detailed_placement
estimate_parasitics -placement
if { [info exists ::env(CLOCK_GATE_ROOT_SLEW)] } {
  size_gated_roots $::env(CLOCK_GATE_ROOT_SLEW)
}
report_clock_lead $::env(REPORTS_DIR)/4_clock_lead_tree.rpt
make_clock_lead $::env(SRAM_CLOCK_LEAD)
# tap balance: tolerance (ns), and whether the tile taps join it (mean or latest)
set tap_balance 0.1
if { [info exists ::env(CLOCK_TAP_BALANCE)] && $::env(CLOCK_TAP_BALANCE) != "" } {
  set tap_balance $::env(CLOCK_TAP_BALANCE)
}
balance_taps slow {*}$tap_balance
if { [info exists ::env(CLOCK_GATE_RAISE)] } {
  raise_late_gates slow {*}$::env(CLOCK_LEAF_BALANCE)
}
balance_leaves slow {*}$::env(CLOCK_LEAF_BALANCE)
detailed_placement
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# Setup repair sizes every cell for slack and area and leaves edges slower
# than the data slew limit behind it (1,488 pins up to 2.5 ns, and the
# worst path 1.77 ns short), so the design rules are repaired once more
# before hold.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -hold
regroup 1
detailed_placement

# Regrouping moves repair buffers into the tiles beside their loads and
# leaves their drivers in the band on the long wire (setup at -2.2 ns after
# it in one trial), so the design rules are repaired once more.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_lead $::env(REPORTS_DIR)/4_clock_lead.rpt
puts [format "clock tree: setup %.3f ns (total %.3f ns), hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_def $::env(RESULTS_DIR)/4_cts.def
