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
# the largest spread of register clock arrivals that a level aims at
set clock_spread [expr { [info exists ::env(ECO_CLOCK_SPREAD)] ? $::env(ECO_CLOCK_SPREAD) : "" }]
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
  global setup_options hold_options slew_target setup_margin clock_spread
  set ::full_route_misses 0
  remove_fillers
  set before [llength [[ord::get_db_block] getInsts]]
  set old_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set old_cells $inst 1
  }
  global_route -start_incremental
  # The first round's design repair and the trim together overflowed a
  # channel mouth that five updates could not clear (run 24), so the trim
  # waits for the second round. The last round only measures.
  set ::clock_changes 0
  if { $clock_spread != "" && $round > 1 && $round < 4 } {
    set ::clock_changes [trim_leaves $clock_spread]
  }
  incr ::clock_changes [repair_clock_slews 0.25]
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
  # with no new cell, regroup would take every cell as a candidate
  if { [dict size $new_cells] > 0 } {
    regroup 1 $new_cells
  }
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
    # The full route can still leave an edge over: in run 24 one gcell at
    # an SRAM's corner north of the band stayed one track over after it and
    # after five updates without edits. The route then runs once more in
    # full, with 150 rounds against overflow where the router's default
    # is 50.
    if { [route_overflow] > 0 } {
      puts "route overflow: repair round $round, before update 2, [route_overflow] gcell edges; every signal net is routed again with 150 rounds"
      puts "  at [route_overflow_places]"
      foreach net [[ord::get_db_block] getNets] {
        if { ![$net isSpecial] && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      clear_route_overflow
      global_route -congestion_iterations 150
    }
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

# Register skew on the routed layout. The tree stage balances leaves on
# placement estimates, which put the leaf means within 0.23 ns of each other
# where sign-off read 0.41 ns on the same layout (run 24): the estimate's
# error varies by 0.05 ns from register to register. The latest registers
# were those behind the balance's own delay cells, and the earliest those
# it had left short. A level may give the largest spread of register clock
# arrivals at the slow corner that this stage leaves. The latest register
# behind no delay cell sets the top of that spread. A delay cell with a
# register over it goes, and the registers of a leaf under the spread then
# get a buffer of their own, with a second in front of it where they lack
# more than one gives.
proc leaf_registers {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [string match *lgcp* [$master getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    set net [$clock_pin getNet]
    if { [clock_root_net $net] != "core_clk" } {
      continue
    }
    dict lappend leaves $net $clock_pin
  }
  return $leaves
}

# the leaf balance's delay cells between a leaf net and the clock root
proc balance_delays { net } {
  set found {}
  for { set level 0 } { $level < 40 && $net != "NULL" } { incr level } {
    set driver [output_pin $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match leaf_delay* [$inst getName]] } {
      lappend found $inst
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# A delay cell goes: its loads move to its input net, whose wire is routed
# again.
proc remove_delay { inst } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $inst } {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $kept
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  if { [$input_net getWire] != "NULL" } {
    odb::dbWire_destroy [$input_net getWire]
  }
}

# arrival of the clock's rising edge at the slow corner, at a pin inside the
# tree, where that edge may be falling
proc edge_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if { [regexp {\(core_clk \^\) (?:[rf] ---:--- )?[rf] (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  utl::error FLW 790 "no arrival of core_clk at [get_full_name $pin]"
}

proc trim_leaves { spread } {
  set block [ord::get_db_block]
  set leaves [leaf_registers]
  set arrivals [dict create]
  set delays_of [dict create]
  set top ""
  set latest ""
  dict for {net pins} $leaves {
    set delays [balance_delays $net]
    dict set delays_of $net $delays
    foreach pin $pins {
      set arrival [clock_arrival [get_pins "[get_name [$pin getInst]]/CLK"] slow]
      if { $arrival == "" } {
        continue
      }
      dict set arrivals $pin $arrival
      if { $latest == "" || $arrival > $latest } {
        set latest $arrival
      }
      if { [llength $delays] == 0 && ($top == "" || $arrival > $top) } {
        set top $arrival
      }
    }
  }
  if { $top == "" } {
    set top $latest
  }
  set first_top $top
  set floor [expr { $top - $spread }]

  # delay cells over late registers, each with the leaves below it
  set below [dict create]
  dict for {net delays} $delays_of {
    foreach inst $delays {
      dict lappend below $inst $net
    }
  }
  set removed 0
  set lowered [dict create]
  dict for {inst nets} $below {
    set pins [concat {*}[lmap net $nets { dict get $leaves $net }]]
    set values [lmap pin $pins { expr { [dict exists $arrivals $pin] ? [dict get $arrivals $pin] : $top } }]
    if { [tcl::mathfunc::max {*}$values] <= $top + 0.01 } {
      continue
    }
    set taken 0
    foreach net $nets {
      if { [dict exists $lowered $net] } {
        set taken 1
      }
    }
    set delay [expr { [edge_arrival [get_pins "[get_name $inst]/X"]] - [edge_arrival [get_pins "[get_name $inst]/A"]] }]
    if { $taken } {
      continue
    }
    foreach net $nets {
      dict set lowered $net 1
      foreach pin [dict get $leaves $net] {
        if { [dict exists $arrivals $pin] } {
          dict set arrivals $pin [expr { [dict get $arrivals $pin] - $delay }]
        }
      }
    }
    remove_delay $inst
    incr removed
  }

  # Registers whose delay could not go keep the spread's top where they
  # are, and the floor follows it.
  set top [tcl::mathfunc::max $top {*}[dict values $arrivals]]
  set floor [expr { $top - $spread }]

  # early registers, by leaf
  set trimmed 0
  set registers 0
  dict for {net pins} $leaves {
    set early {}
    set earliest ""
    foreach pin $pins {
      if { [dict exists $arrivals $pin] && [dict get $arrivals $pin] < $floor } {
        lappend early $pin
        set arrival [dict get $arrivals $pin]
        if { $earliest == "" || $arrival < $earliest } {
          set earliest $arrival
        }
      }
    }
    if { [llength $early] == 0 } {
      continue
    }
    # A buffer before the leaf's registers adds about 0.13 ns at the slow
    # corner, and one more in front of it about 0.1 ns. The top is at least
    # the spread away from every register here, so either stays under it.
    set lack [expr { $floor - $earliest }]
    set stages [list sg13g2_buf_2]
    if { $lack > 0.13 } {
      set stages [list sg13g2_buf_1 sg13g2_buf_2]
    }
    set kept {}
    foreach pin $early {
      if { [[$pin getInst] isDoNotTouch] } {
        [$pin getInst] setDoNotTouch 0
        lappend kept [$pin getInst]
      }
    }
    lassign [[lindex $early 0] getAvgXY] found x y
    if { !$found } {
      lassign [[[lindex $early 0] getInst] getLocation] x y
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set names [lmap pin $early { expr { "[get_name [$pin getInst]]/CLK" } }]
    set head [insert_buffer -load_pins [get_pins $names] -buffer_cell [lindex $stages end] -location [list $x $y] \
      -buffer_name leaf_trim -net_name leaf_trim_clock]
    set head [$block findInst [get_name $head]]
    set added [list $head]
    if { [llength $stages] > 1 } {
      set delay [insert_buffer -load_pins [get_pins "[get_name $head]/A"] -buffer_cell [lindex $stages 0] \
        -location [list $x [expr { $y - 3.78 }]] -buffer_name leaf_trim -net_name leaf_trim_clock]
      lappend added [$block findInst [get_name $delay]]
    }
    set group [[[lindex $early 0] getInst] getGroup]
    foreach inst $added {
      if { $group != "NULL" } {
        $group addInst $inst
      }
      $inst setDoNotTouch 1
    }
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    incr trimmed
    incr registers [llength $early]
  }
  puts [format "eco: register clock at slow: latest %.3f ns, latest behind no balance delay %.3f ns; %d balance delays removed over it, latest then %.3f ns, %d registers of %d leaves under %.3f ns given delay" \
    $latest $first_top $removed $top $registers $trimmed $floor]
  return [expr { $removed + $trimmed }]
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
       && $::full_route_misses == 0 && ($clock_spread == "" || $round > 2) } {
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
