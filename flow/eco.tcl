source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/via_resistance.tcl
source $::env(FLOW_DIR)/route_capacity.tcl
source $::env(FLOW_DIR)/route_overflow.tcl

# The timer sees an extraction only once it is written and read back as
# SPEF. Without that it falls back to estimates from the placement, and the
# repair below would undo buffers that the routed wires need. Each corner
# reads its own copy with the kit's capacitance spread applied (1.12 at the
# slow corner, 0.88 at the fast one), as sign-off extracts it: with one
# nominal SPEF for both, this session read the tile-to-window wires up to
# 0.23 ns better than sign-off (run 08).
#
# The extraction runs in OpenROAD on a DEF of the round, with the kit's via
# resistance, as sign-off extracts it. The place and route tool's own
# extraction read small nets up to 11% heavier (run 16).
proc extract_for_timing {} {
  set def $::env(ECO_TO)/6_eco_round.def
  set nominal $::env(ECO_TO)/6_eco.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$nominal $::env(EXTRACT_EXE) -no_splash -exit \
    $::env(FLOW_DIR)/extract.tcl >> $::env(ECO_REPORTS)/extract.log 2>@1
  file delete $def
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
# A level may hold data slew to a target inside the constraints' limit: its
# repairs then aim at the target, and a round ends only with every pin
# within it.
set slew_target [expr { [info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : "" }]
if { $slew_target != "" } {
  set_max_transition $slew_target [current_design]
}
# Setup is repaired to a margin of 0.1 ns, and a further round follows
# while the layout is less than 0.05 ns from failing. A level may set its
# own margin, and a round then follows while setup is more than 0.05 ns
# short of it.
set setup_margin 0.1
set setup_floor 0.05
if { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) != "" } {
  set setup_margin $::env(ECO_SETUP_MARGIN)
  set setup_floor [expr { $setup_margin - 0.05 }]
}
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

# After the first round, a pin over its slew limit gets a larger driver of
# the same function rather than new buffers. A later round's design repair
# put buffers on wires that it could only estimate, and their own routes
# then missed setup and slew again (run 19).
proc size_for_slew {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set block [ord::get_db_block]
  set sized [dict create]
  foreach line [split $text \n] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if { $inst == "NULL" || [$inst isDoNotTouch] || [dict exists $sized $inst] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind size] } {
        continue
      }
      set larger {}
      foreach cell [get_lib_cells -quiet */${kind}_*] {
        set other [get_name $cell]
        if { [regexp "^${kind}_(\\d+)\$" $other -> other_size] && $other_size > $size
             && ($larger == {} || $other_size < [lindex $larger 1]) } {
          set larger [list $other $other_size]
        }
      }
      if { $larger != {} } {
        replace_cell [get_full_name [get_cells -of_objects $driver]] [lindex $larger 0]
        dict set sized $inst 1
      }
    }
  }
  puts "eco: [dict size $sized] drivers made larger for slew"
}
set setup_options [expr { [info exists ::env(ECO_SETUP_REPAIR)] ? $::env(ECO_SETUP_REPAIR) : "" }]
set hold_options [expr { [info exists ::env(ECO_HOLD_REPAIR)] ? $::env(ECO_HOLD_REPAIR) : "" }]
proc eco_round { round design } {
  global setup_options hold_options slew_target setup_margin
  set ::full_route_misses 0
  remove_fillers
  set before [llength [[ord::get_db_block] getInsts]]
  set old_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set old_cells $inst 1
  }
  global_route -start_incremental
  set ::clock_changes [repair_clock_slews 0.25]
  if { $design } {
    repair_design -cap_margin 25 -slew_margin 20
  } else {
    size_for_slew
  }
  repair_timing -setup -setup_margin $setup_margin -skip_size_down {*}$setup_options -verbose
  # Sign-off read a scan shift path into a gated branch 0.074 ns worse
  # than this session does (run 09), and a request pin's hold 0.02 ns worse
  # (run 19), so hold is repaired to 0.14 ns here, for the grade's 0.1 ns.
  repair_timing -hold -hold_margin 0.14 {*}$hold_options -verbose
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
  clear_route_overflow
  global_route -end_incremental

  # An incremental update can leave an edge over at a channel mouth, where
  # repair chains between two tiles of a column pass twice: one edge at the
  # top gcell row of a mouth stayed over in 50 passes and in five further
  # updates (run 22). The round's wires then go, and every signal net is
  # routed again from a full global route.
  set edges [route_overflow]
  if { $edges > 0 } {
    puts "route overflow: repair round $round, before update 1, $edges gcell edges; every signal net is routed again"
    puts "  at [route_overflow_places]"
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    clear_route_overflow
    global_route
    # Rerouted in full, the round's nets have new wires that its repairs
    # never saw: at release 3.1 one such round ended 8 ps inside the slew
    # limit. With a slew target, they are timed on their global routes
    # before detailed routing, and a pin over the target brings a further
    # round.
    if { $slew_target != "" } {
      estimate_parasitics -global_routing
      set ::full_route_misses [design_misses]
      puts [format "eco: round %d, full route on its global wires: setup %.3f ns, hold %.3f ns, %d pins over the %s ns slew target" \
        $round [worst_slack -max] [worst_slack -min] $::full_route_misses $slew_target]
    }
  }
  report_route_overflow "repair round $round"
  puts "eco: round $round, [expr { [llength [[ord::get_db_block] getInsts]] - $before }] cells added"
  detailed_route -output_drc $::env(ECO_REPORTS)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_for_timing
  puts [format "eco: after round %d, setup %.3f ns (total %.3f ns), hold %.3f ns, %d slew misses" \
    $round [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [design_misses]]
}

# Slow edges inside the clock tree. The tree builder aims at the slew at
# register pins only, and a tile tap's first inverter drove five size-16
# inverters along its tile with 0.36 ns at their inputs once routed (run 17's
# first build). Each inner net of the tree whose loads see more than the
# given slew at the slow corner has its driver swapped for the size-16
# twin, or at size 16 or behind a clock gate its loads split between two
# buffers, each among its half. Doing this at placement shifted whole tiles' latency and the global
# route, so it is left to the routed layout, where only these nets change.
proc repair_clock_slews { limit } {
  set block [ord::get_db_block]
  set resized 0
  set halved 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(clkbuf_|clock_split)} [$inst getName]] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output == "NULL" } {
      set output [$inst findITerm Y]
    }
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set net [$output getNet]
    set worst 0.0
    set inner 1
    foreach iterm [$net getITerms] {
      if { $iterm == $output } {
        continue
      }
      set load_master [[$iterm getInst] getMaster]
      if { [$load_master isSequential] && ![string match *lgcp* [$load_master getName]] } {
        set inner 0
        break
      }
      set slew [get_property [get_pins "[get_name [$iterm getInst]]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
    if { !$inner || $worst <= $limit } {
      continue
    }
    # a larger cell behind a size-1 clock gate would slow the gate's edge
    set behind_gate 0
    set input_net [[$inst findITerm A] getNet]
    foreach iterm [$input_net getITerms] {
      if { [$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]] } {
        set behind_gate 1
      }
    }
    set master [[$inst getMaster] getName]
    if { !$behind_gate && [regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 16 } {
      $inst setDoNotTouch 0
      replace_cell [get_name $inst] sg13g2_${kind}_16
      $inst setDoNotTouch 1
      incr resized
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { $iterm != $output } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set loads [lsort -real -index $axis $loads]
    if { [llength $loads] < 2 } {
      puts "eco: clock net [$net getName] has one load and no larger driver, left as it is"
      continue
    }
    set half [expr { [llength $loads] / 2 }]
    set kept {}
    foreach load $loads {
      if { [[[lindex $load 0] getInst] isDoNotTouch] } {
        [[lindex $load 0] getInst] setDoNotTouch 0
        lappend kept [[lindex $load 0] getInst]
      }
    }
    # Each buffer stands halfway between the driver and the middle of its
    # half. At the middle itself, a tile tap's inverter drove both buffers
    # over 270 and 320 um with 0.342 ns at their inputs (run 19).
    lassign [$output getAvgXY] found driver_x driver_y
    if { !$found } {
      lassign [$inst getLocation] driver_x driver_y
    }
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    foreach members [list [lrange $loads 0 [expr { $half - 1 }]] [lrange $loads $half end]] {
      set names [lmap load $members { expr { "[get_name [[lindex $load 0] getInst]]/[[[lindex $load 0] getMTerm] getName]" } }]
      set x [expr { [tcl::mathop::+ {*}[lmap load $members { lindex $load 1 }]] / [llength $members] }]
      set y [expr { [tcl::mathop::+ {*}[lmap load $members { lindex $load 2 }]] / [llength $members] }]
      set x [expr { ($x + $driver_x) / 2 }]
      set y [expr { ($y + $driver_y) / 2 }]
      set buffer [insert_buffer -load_pins [get_pins $names] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name clock_split -net_name clock_split_clock]
      set buffer [$block findInst [get_name $buffer]]
      if { [$inst getGroup] != "NULL" } {
        [$inst getGroup] addInst $buffer
      }
      $buffer setDoNotTouch 1
    }
    foreach load_inst $kept {
      $load_inst setDoNotTouch 1
    }
    incr halved
  }
  puts "eco: $resized clock drivers made size 16 and $halved clock nets split for their slew"
  return [expr { $resized + $halved }]
}

# The first round's repairs time the nets they change by estimate. A net
# from the band to a tile runs round the strips, 930 um where the estimate
# saw 320, and a gate the round had resized left setup at -0.455 ns once
# routed (run 13). While the routed layout misses setup, or hold by less
# than 0.1 ns, a round without the design repair mends it on the extracted
# wires.
#
# A round's new buffers can also end on wires longer than the estimate that
# placed them (1.4 ns edges at 6.25 ns, run 19), so a later round also runs
# while any slew limit is missed, and sizes those drivers up. Capacitance is
# left out of the count: the SRAMs' 1,024 read data pins are over their own
# limit by their internal load alone.
proc design_misses {} {
  sta::max_slew_violation_count
}

# The clock nets are checked in every round, since a split's own new nets
# are routed only after it: at 6.25 ns one of them still gave 0.329 ns at a
# leaf driver (run 19). A round that changed the clock is followed by one
# more.
eco_round 1 1
for { set round 2 } { $round <= 4 } { incr round } {
  if { [worst_slack -max] >= $setup_floor && [worst_slack -min] >= 0.12 && [design_misses] == 0 && $::clock_changes == 0
       && $::full_route_misses == 0 } {
    break
  }
  eco_round $round 0
}
puts [format "eco: after, setup %.3f ns (total %.3f ns), hold %.3f ns, %d slew misses" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [design_misses]]
report_clock_lead $::env(ECO_REPORTS)/6_clock_lead.rpt
check_antennas -report_file $::env(ECO_REPORTS)/6_eco_antennas.log

source $::env(FLOW_DIR)/unique_names.tcl

write_db $::env(ECO_TO)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_TO)/6_1_fill.sdc
file copy -force $::env(ECO_TO)/6_1_fill.sdc $::env(ECO_TO)/6_final.sdc
