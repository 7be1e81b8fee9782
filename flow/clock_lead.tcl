# Lead of each SRAM's clock pin over the mean clock arrival at its own tile
# registers, at every corner, against the macro's hold plus 0.15 ns.
proc clock_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if { [regexp {\(core_clk \^\) r\s+(-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

proc report_clock_lead { file } {
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream [format "%-28s %-6s %8s %8s %8s" sram corner tile sram lead]
  set worst [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set wrapper [regsub {([./]g_macro)?[./][^./]+$} [$inst getName] ""]
    set tile_pins {}
    foreach member [$block getInsts] {
      if { $member != $inst && [string first "$wrapper." [$member getName]] == 0
           && [$member findITerm CLK] != "NULL" && [[$member getMaster] isSequential] } {
        lappend tile_pins "[$member getName]/CLK"
      }
    }
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      set arrivals {}
      foreach pin $tile_pins {
        set arrival [clock_arrival [get_pins $pin] $corner]
        if { $arrival != "" } {
          lappend arrivals $arrival
        }
      }
      set sram [clock_arrival [get_pins "[$inst getName]/A_CLK"] $corner]
      if { [llength $arrivals] == 0 || $sram == "" } {
        utl::warn FLW 751 "no clock arrival at [$inst getName] or its tile at corner $corner"
        continue
      }
      set tile [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      set lead [expr { $tile - $sram }]
      puts $stream [format "%-28s %-6s %8.3f %8.3f %8.3f" [regsub -all {\\} $wrapper ""] $corner $tile $sram $lead]
      if { ![dict exists $worst $corner] || $lead < [dict get $worst $corner] } {
        dict set worst $corner $lead
      }
    }
  }
  close $stream
  dict for {corner lead} $worst {
    puts [format "clock lead: least SRAM lead over its tile at %s %.3f ns" $corner $lead]
  }
}

proc output_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# registers of an SRAM's own tile, by the wrapper's name
proc tile_registers { inst } {
  set wrapper [regsub {([./]g_macro)?[./][^./]+$} [$inst getName] ""]
  set members {}
  foreach member [[ord::get_db_block] getInsts] {
    if { $member != $inst && [string first "$wrapper." [$member getName]] == 0
         && [$member findITerm CLK] != "NULL" && [[$member getMaster] isSequential] } {
      lappend members $member
    }
  }
  return $members
}

# the trunk's tap above a register: up its clock path through the tree's
# buffers and the clock gates to the first cell whose name matches one of
# the patterns
proc tap_above { inst {patterns {tile_tap*}} } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver [output_pin $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set cell [$driver getInst]
    foreach pattern $patterns {
      if { [string match $pattern [$cell getName]] } {
        return $cell
      }
    }
    set input [$cell findITerm A]
    if { $input == "NULL" } {
      set input [$cell findITerm CLK]
    }
    if { $input == "NULL" } {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# One more delay stage in front of a tap: a small buffer on the tap's own
# input, so that it drives only the tap and adds the same delay to every
# register below it. Its load is one pin, so it adds about 0.16 ns at the
# slow corner and 0.08 ns at the fast one, close to the ratio of the
# targets.
proc delay_tap { tap name } {
  lassign [$tap getLocation] x y
  $tap setDoNotTouch 0
  set buffer [insert_buffer -load_pins [get_pins "[get_name $tap]/A"] -buffer_cell sg13g2_buf_2 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y - 3000 }]]] \
    -buffer_name $name -net_name ${name}_clock]
  $tap setDoNotTouch 1
  set_dont_touch $buffer
  set buffer [[ord::get_db_block] findInst [get_name $buffer]]
  if { [$tap getGroup] != "NULL" } {
    [$tap getGroup] addInst $buffer
  }
  return $buffer
}

proc mean_arrival { pins corner } {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival [get_pins $pin] $corner]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# Each SRAM is clocked from its channel's SRAM tap, and its tile registers
# from the tile tap's tree. Where an SRAM leads its tile by less than the
# target at some corner, one more delay stage goes in front of the tile
# tap, which delays the whole tile of that channel; this repeats until
# every SRAM leads by its target at every corner.
proc make_clock_lead { targets } {
  set block [ord::get_db_block]
  set added 0
  for { set round 0 } { $round < 16 } { incr round } {
    set short [dict create]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] != "BLOCK" } {
        continue
      }
      set registers [tile_registers $inst]
      if { [llength $registers] == 0 } {
        continue
      }
      set tap [tap_above [lindex $registers end]]
      if { $tap == "NULL" } {
        utl::warn FLW 753 "no tile tap above the tile of [$inst getName]"
        continue
      }
      dict for {corner target} $targets {
        set tile [mean_arrival [lmap member $registers { expr { "[$member getName]/CLK" } }] $corner]
        set sram [clock_arrival [get_pins "[$inst getName]/A_CLK"] $corner]
        if { $sram == "" || $tile == "" } {
          continue
        }
        if { $tile - $sram < $target } {
          dict set short $tap 1
        }
      }
    }
    if { [dict size $short] == 0 } {
      break
    }
    foreach tap [dict keys $short] {
      delay_tap $tap tile_lead
      incr added
    }
    estimate_parasitics -placement
  }
  puts "clock lead: $added delay stages in front of the tile taps"
}

# The registers under the band and spine taps (ingress, egress, tag unit,
# configuration, windows, timers and pick) would otherwise be clocked up to
# 1 ns before the tiles, which the lead delays. The mean arrival sets the
# port budgets, so the early band registers at the ports missed the port
# skew limit, and every path from a tile into the band lost that time
# (run 06). Each band or spine tap whose registers arrive earlier than
# the tiles' mean by more than the tolerance gets one more delay stage
# in front, until none does.
# With tiles set to mean, the tile taps are balanced too, against the
# same mean, and with latest, all taps against the latest tile tap: each
# tile tap feeds about 30 leaves, so one delay stage in front of an early
# tap replaces a delay cell at each of its leaves.
proc balance_taps { corner tolerance { tiles "" } } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]
         || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    set tap [tap_above $inst {tile_tap* band_tap* spine_tap*}]
    if { $tap != "NULL" } {
      dict lappend groups $tap "[$inst getName]/CLK"
    }
  }
  # every sixth register of a group is timed, which is enough for its mean
  set sample [dict create]
  dict for {tap pins} $groups {
    set picked {}
    for { set i 0 } { $i < [llength $pins] } { incr i 6 } {
      lappend picked [lindex $pins $i]
    }
    dict set sample $tap $picked
  }
  set added 0
  for { set round 0 } { $round < 16 } { incr round } {
    set tile_pins {}
    dict for {tap pins} $sample {
      if { [string match tile_tap* [$tap getName]] } {
        lappend tile_pins {*}$pins
      }
    }
    set target [mean_arrival $tile_pins $corner]
    if { $tiles == "latest" } {
      set tile_means {}
      dict for {tap pins} $sample {
        if { [string match tile_tap* [$tap getName]] } {
          lappend tile_means [mean_arrival $pins $corner]
        }
      }
      set target [tcl::mathfunc::max {*}$tile_means]
    }
    set early {}
    dict for {tap pins} $sample {
      if { [string match tile_tap* [$tap getName]] && $tiles == "" } {
        continue
      }
      set mean [mean_arrival $pins $corner]
      if { $round == 0 } {
        puts [format "clock balance: %-24s %4d registers, mean %.3f ns against %.3f ns" \
          [$tap getName] [llength [dict get $groups $tap]] $mean $target]
      }
      if { $mean != "" && $mean < $target - $tolerance } {
        lappend early $tap
      }
    }
    if { [llength $early] == 0 } {
      break
    }
    foreach tap $early {
      delay_tap $tap band_lead
      incr added
    }
    estimate_parasitics -placement
  }
  dict for {tap pins} $sample {
    puts [format "clock balance: %-24s mean %.3f ns at %s" [$tap getName] [mean_arrival $pins $corner] $corner]
  }
  puts "clock balance: $added delay stages in front of the [expr { $tiles != "" ? {tile, } : {} }]band and spine taps"
}

# the port net at the root of a clock net, up through buffers, inverters
# and clock gates
proc clock_root_net { net } {
  global clock_roots
  set start $net
  set seen {}
  while { $net != "NULL" } {
    if { [info exists clock_roots($net)] } {
      set root $clock_roots($net)
      break
    }
    lappend seen $net
    set driver [output_pin $net]
    if { $driver == "NULL" } {
      set root [$net getName]
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if { $input == "NULL" } {
      set input [$cell findITerm CLK]
    }
    if { $input == "NULL" } {
      set root ""
      break
    }
    set net [$input getNet]
  }
  if { $net == "NULL" } {
    set root ""
  }
  foreach member $seen {
    set clock_roots($member) $root
  }
  return $root
}

# the arrival that the given share of the registers reaches, from a list
# of leaf means and register counts
proc share_target { weighted fraction } {
  set weighted [lsort -real -index 0 $weighted]
  set total [tcl::mathop::+ {*}[lmap item $weighted { lindex $item 1 }]]
  set count 0
  foreach item $weighted {
    incr count [lindex $item 1]
    if { $count >= $fraction * $total } {
      return [lindex $item 0]
    }
  }
  return [lindex $weighted end 0]
}

# Leaf balance. The tree builder balances each tap net and each gated net
# on its own, so gated branches and gated nets of different sizes arrive at
# different times (run 08: leaf means from 1.57 to 2.80 ns at the slow
# corner). Leaves are brought towards a common latency: the given fraction
# of the registers are at or before it, and a leaf that is earlier by more
# than the tolerance gets delay in front of its driver, one cell a round,
# sized to what it lacks. A late leaf is left alone, and its hold is
# repaired on the data side instead.
proc balance_leaves { corner tolerance fraction } {
  set block [ord::get_db_block]
  global clock_roots
  array unset clock_roots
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
  # Leaves that also clock gates and arrive early: the registers get a
  # driver of their own, so that the gated branches below are not delayed
  # with them. A leaf that needs no delay keeps its driver.
  set early [dict create]
  set weighted {}
  dict for {net pins} $leaves {
    set mean [mean_arrival [lmap pin [lrange $pins 0 1] { expr { "[get_name [$pin getInst]]/CLK" } }] $corner]
    if { $mean != "" } {
      dict set early $net $mean
      lappend weighted [list $mean [llength $pins]]
    }
  }
  set first_target [share_target $weighted $fraction]
  set split 0
  dict for {net pins} $leaves {
    if { [dict exists $early $net] && $first_target - [dict get $early $net] <= $tolerance } {
      continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]] } {
        incr gates
      }
    }
    set driver [output_pin $net]
    if { $gates == 0 && $driver != "NULL" } {
      continue
    }
    lassign [pin_location [lindex $pins 0]] x y
    set names [lmap pin $pins { expr { "[get_name [$pin getInst]]/CLK" } }]
    set buffer [insert_buffer -load_pins [get_pins $names] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name leaf_drive -net_name leaf_drive_clock]
    set buffer [$block findInst [get_name $buffer]]
    set group [[[lindex $pins 0] getInst] getGroup]
    if { $group != "NULL" } {
      $group addInst $buffer
    }
    $buffer setDoNotTouch 1
    dict unset leaves $net
    dict set leaves [[$buffer findITerm X] getNet] $pins
    incr split
  }
  estimate_parasitics -placement
  # two registers of each leaf are timed, which is enough within a leaf
  set sample [dict create]
  dict for {net pins} $leaves {
    dict set sample $net [lmap pin [lrange $pins 0 1] { expr { "[get_name [$pin getInst]]/CLK" } }]
  }
  set added 0
  set cells [dict create]
  set heads [dict create]
  for { set round 0 } { $round < 6 } { incr round } {
    set means [dict create]
    set weighted {}
    dict for {net pins} $sample {
      set mean [mean_arrival $pins $corner]
      if { $mean == "" } {
        continue
      }
      dict set means $net $mean
      lappend weighted [list $mean [llength [dict get $leaves $net]]]
    }
    if { $round == 0 } {
      set target [share_target $weighted $fraction]
      set values [dict values $means]
      puts [format "clock leaves: %d leaves, %d new leaf drivers; means %.3f to %.3f ns at %s, target %.3f ns" \
        [dict size $leaves] $split [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner $target]
    }
    set short 0
    dict for {net mean} $means {
      set lack [expr { $target - $mean }]
      if { $lack <= $tolerance } {
        continue
      }
      if { $lack > 0.7 } {
        set cell sg13g2_dlygate4sd3_1
      } elseif { $lack > 0.4 } {
        set cell sg13g2_dlygate4sd2_1
      } elseif { $lack > 0.25 } {
        set cell sg13g2_dlygate4sd1_1
      } else {
        set cell sg13g2_buf_2
      }
      set driver [[output_pin $net] getInst]
      if { ![dict exists $heads $net] } {
        dict set heads $net $driver
      }
      # A delay cell driving a large leaf driver's input gave the clock's
      # worst slew, 0.293 ns at the slow corner (run 12), so such a driver
      # gets a buffer in front first. Later cells go in ahead of the chain.
      set stages [list $cell]
      if { [dict get $heads $net] == $driver && [string match sg13g2_dlygate* $cell]
           && [regexp {_(8|16)$} [[$driver getMaster] getName]] } {
        set stages [list sg13g2_buf_4 $cell]
      }
      foreach stage $stages {
        set head [dict get $heads $net]
        lassign [$head getLocation] x y
        $head setDoNotTouch 0
        set input [expr { [$head findITerm A] != "NULL" ? "A" : "CLK" }]
        set delay [insert_buffer -load_pins [get_pins "[get_name $head]/$input"] -buffer_cell $stage \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y - 3000 }]]] \
          -buffer_name leaf_delay -net_name leaf_delay_clock]
        $head setDoNotTouch 1
        set delay [$block findInst [get_name $delay]]
        $delay setDoNotTouch 1
        if { [$driver getGroup] != "NULL" } {
          [$driver getGroup] addInst $delay
        }
        dict set heads $net $delay
        dict incr cells $stage
        incr added
      }
      incr short
    }
    if { $short == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  set values [lmap net [dict keys $sample] { mean_arrival [dict get $sample $net] $corner }]
  puts [format "clock leaves: %d delay cells (%s); leaf means now %.3f to %.3f ns at %s" $added \
    [join [lmap {cell count} $cells { expr { "$count $cell" } }] ", "] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
}

# clock pins of the registers below a clock net, through the tree's buffers
proc registers_below { net depth } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && ![string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend pins "[get_name $inst]/CLK"
    } elseif { $depth > 0 && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pins {*}[registers_below [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $pins
}

# Late gated branches. A clock gate's clock pin is a sink of its tap's tree
# and arrives with the registers beside it, so the gate and the tree below
# it add to the leaf latency. Each gate whose registers arrive later than
# the balance target by more than the tolerance takes its clock from the
# net one buffer or two inverters up the tree, while that net has fewer
# than eight loads and is not the trunk's; tree cells left without loads
# are removed. This repeats up to three times a gate.
proc raise_late_gates { corner tolerance fraction } {
  set block [ord::get_db_block]
  global clock_roots
  array unset clock_roots
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [string match *lgcp* [$master getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || [clock_root_net [$clock_pin getNet]] != "core_clk" } {
      continue
    }
    dict lappend leaves [$clock_pin getNet] "[get_name $inst]/CLK"
  }
  set weighted {}
  dict for {net pins} $leaves {
    set mean [mean_arrival [lrange $pins 0 1] $corner]
    if { $mean != "" } {
      lappend weighted [list $mean [llength $pins]]
    }
  }
  set target [share_target $weighted $fraction]
  set moved 0
  set removed 0
  set kept [dict create]
  for { set round 0 } { $round < 3 } { incr round } {
    set moves 0
    foreach gate [$block getInsts] {
      if { ![string match *lgcp* [[$gate getMaster] getName]] } {
        continue
      }
      set pins [registers_below [[$gate findITerm GCLK] getNet] 4]
      set mean [mean_arrival [lrange $pins 0 3] $corner]
      if { $mean == "" || $mean - $target <= $tolerance } {
        continue
      }
      # one buffer, or two inverters, up the tree
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set stages {}
      set upper $net
      while { [llength $stages] < 2 } {
        set driver [output_pin $upper]
        if { $driver == "NULL" } {
          break
        }
        set stage [$driver getInst]
        if { [$stage isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_} [[$stage getMaster] getName] -> kind] } {
          dict incr kept "[regsub {[0-9_]+$} [$stage getName] ""] [[$stage getMaster] getName]"
          break
        }
        lappend stages $stage
        set upper [[$stage findITerm A] getNet]
        if { $kind == "buf" && [llength $stages] == 1 } {
          break
        }
      }
      set inverters 0
      foreach stage $stages {
        if { [string match sg13g2_inv_* [[$stage getMaster] getName]] } {
          incr inverters
        }
      }
      if { [llength $stages] == 0 || $inverters % 2 != 0 } {
        continue
      }
      if { [llength [$upper getITerms]] > 8 } {
        dict incr kept "full"
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $upper
      incr moves
      # tree cells left without loads go, from the gate's old net up
      foreach stage $stages {
        set output [[$stage findITerm [expr { [$stage findITerm X] != "NULL" ? "X" : "Y" }]] getNet]
        if { [llength [$output getITerms]] > 1 } {
          break
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        incr removed
      }
    }
    incr moved $moves
    if { $moves == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  puts [format "clock gates: %d moves up the tree, %d tree cells removed, against a target of %.3f ns at %s" \
    $moved $removed $target $corner]
  dict for {reason count} $kept {
    puts "  late gate left: $reason, $count"
  }
}

# The tree builder sizes a gated tree's first cell for the size-1 gate's
# edge alone: behind bank 3's read gate, a size-1 inverter drove a size-16
# one, whose input saw 0.277 ns at the slow corner once routed (run 21).
# Each first cell whose loads see more than the target is sized up a step
# at a time while the gate's own edge stays under it. This runs ahead of
# the balance, which then sees the faster branches.
proc size_gated_roots { target } {
  set block [ord::get_db_block]
  set resized 0
  set left {}
  foreach gate [$block getInsts] {
    if { ![string match *lgcp* [[$gate getMaster] getName]] } {
      continue
    }
    set gclk [$gate findITerm GCLK]
    if { $gclk == "NULL" || [$gclk getNet] == "NULL" } {
      continue
    }
    set gate_pin [get_pins "[get_name $gate]/GCLK"]
    foreach iterm [[$gclk getNet] getITerms] {
      set inst [$iterm getInst]
      if { $iterm == $gclk || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] } {
        continue
      }
      set output [$inst findITerm [expr { $kind == "buf" ? "X" : "Y" }]]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set load_pins {}
      foreach load [[$output getNet] getITerms] {
        if { $load != $output } {
          lappend load_pins [get_pins "[get_name [$load getInst]]/[[$load getMTerm] getName]"]
        }
      }
      set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $load_pins { get_property $pin slew_max }]]
      if { $worst <= $target } {
        continue
      }
      set first $worst
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach larger {2 4 8 16} {
        if { $larger <= $size } {
          continue
        }
        replace_cell [get_name $inst] sg13g2_${kind}_$larger
        if { [get_property $gate_pin slew_max] > $target } {
          replace_cell [get_name $inst] sg13g2_${kind}_$size
          break
        }
        set size $larger
        incr resized
        set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $load_pins { get_property $pin slew_max }]]
        if { $worst <= $target } {
          break
        }
      }
      $inst setDoNotTouch $touch
      puts [format "clock gates: %s behind %s, %s, loads' slew %.3f to %.3f ns" \
        [$inst getName] [$gate getName] [[$inst getMaster] getName] $first $worst]
      if { $worst > $target } {
        lappend left [$inst getName]
      }
    }
  }
  puts [format "clock gates: %d steps up in the gated trees' first cells against %.3f ns, %d left over it" \
    $resized $target [llength $left]]
}
