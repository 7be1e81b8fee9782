# nets across the edge of each tile channel, by cause and by the shorter
# way out, through the mouth or round the outer end of the strips
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle_x [ord::dbu_to_microns [expr { ([$core xMin] + [$core xMax]) / 2 }]]

proc box_microns { box } {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# final loads behind a pin, through buffers and inverters
proc final_loads { iterm depth } {
  set inst [$iterm getInst]
  if { $depth > 40 || ![is_repeater $inst] } {
    return [list $iterm]
  }
  set loads {}
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      foreach load [[$output getNet] getITerms] {
        if { $load != $output } {
          lappend loads {*}[final_loads $load [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $loads
}

# first cause that fits, in this order, judged by the pins outside
proc net_cause { net inside outside group } {
  set names [lmap iterm [concat $inside $outside] { [$iterm getMTerm] getName }]
  set outside_names [lmap iterm $outside { [$iterm getMTerm] getName }]
  if { [$net getSigType] == "CLOCK" || [lsearch -regexp $names {^(CLK|GCLK|A_CLK|A_BIST_CLK)$}] >= 0 } {
    return clock
  }
  if { [llength $outside] > 0 && [llength [lsearch -all -inline -not -exact $outside_names SCD]] == 0 } {
    return scan_data
  }
  if { [lsearch -regexp $names {^(SCE|TE)$}] >= 0 } {
    return scan_enable
  }
  if { [lsearch -regexp $names {^(RESET_B|SET_B)$}] >= 0 } {
    return reset
  }
  if { [string match -nocase *bist* [$net getName]] || [lsearch -glob $names A_BIST_*] >= 0 } {
    return bist
  }
  set back 1
  set buffered 0
  foreach iterm $outside {
    if { ![$iterm isInputSignal] || ![is_repeater [$iterm getInst]] } {
      set back 0
      break
    }
    set buffered 1
    foreach load [final_loads $iterm 0] {
      set load_group [[$load getInst] getGroup]
      if { $load_group != $group && [[[$load getInst] getMaster] getType] != "BLOCK" } {
        set back 0
      }
    }
  }
  if { $back && $buffered } {
    return round_trip
  }
  return interface
}

set report [open $::env(REPORTS_DIR)/channel_nets.rpt w]
puts $report [format "%-10s %-14s %6s %6s %6s" channel cause nets mouth outer]
set totals [dict create]
foreach region [lsort -dictionary -index 0 [lmap r [$block getRegions] { list [$r getName] $r }]] {
  lassign $region name region
  if { ![string match channel_* $name] } {
    continue
  }
  lassign [box_microns [lindex [$region getBoundaries] 0]] x1 y1 x2 y2
  set west [expr { $x2 < $core_middle_x }]
  set mouth_x [expr { $west ? $x2 : $x1 }]
  set outer_x [expr { $west ? $x1 : $x2 }]
  set counts [dict create]
  set seen [dict create]
  foreach inst [[$region getGroups] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [dict exists $seen $net] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      dict set seen $net 1
      set inside {}
      set outside {}
      foreach pin [$net getITerms] {
        lassign [iterm_xy $pin] x y
        if { $x >= $x1 && $x <= $x2 && $y >= $y1 - 8 && $y <= $y2 + 8 } {
          lappend inside $pin
        } else {
          lappend outside [list $pin $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend outside [list NULL [ord::dbu_to_microns [lindex [$bterm getFirstPinLocation] 1]] \
          [ord::dbu_to_microns [lindex [$bterm getFirstPinLocation] 2]]]
      }
      if { [llength $outside] == 0 || [llength $inside] == 0 } {
        continue
      }

      # shorter way out, from the mean of the pins inside
      set xs [lmap pin $inside { lindex [iterm_xy $pin] 0 }]
      set x_in [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set via_mouth 0.0
      set via_outer 0.0
      foreach item $outside {
        lassign $item pin x y
        set via_mouth [expr { $via_mouth + abs($mouth_x - $x_in) + abs($mouth_x - $x) }]
        set via_outer [expr { $via_outer + abs($outer_x - $x_in) + abs($outer_x - $x) }]
      }
      set way [expr { $via_outer < $via_mouth ? "outer" : "mouth" }]
      set outside_pins [lmap item $outside { lindex $item 0 }]
      set cause [net_cause $net $inside [lsearch -all -inline -not -exact $outside_pins NULL] [$region getGroups]]
      dict incr counts "$cause $way"
      dict incr totals "$name $way"
    }
  }
  foreach cause {interface bist scan_data scan_enable reset clock round_trip} {
    set mouth [expr { [dict exists $counts "$cause mouth"] ? [dict get $counts "$cause mouth"] : 0 }]
    set outer [expr { [dict exists $counts "$cause outer"] ? [dict get $counts "$cause outer"] : 0 }]
    puts $report [format "%-10s %-14s %6d %6d %6d" $name $cause [expr { $mouth + $outer }] $mouth $outer]
  }
  set mouth [expr { [dict exists $totals "$name mouth"] ? [dict get $totals "$name mouth"] : 0 }]
  set outer [expr { [dict exists $totals "$name outer"] ? [dict get $totals "$name outer"] : 0 }]
  puts $report [format "%-10s %-14s %6d %6d %6d" $name total [expr { $mouth + $outer }] $mouth $outer]
  puts [format "channel nets: %s, %d across its edge, %d shorter round the outer end" $name [expr { $mouth + $outer }] $outer]
}
close $report
