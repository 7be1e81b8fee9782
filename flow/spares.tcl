source $::env(FLOW_DIR)/regions.tcl
find_regions
set block [ord::get_db_block]

# kinds of a group, and groups in each region
set ::spare_kinds {}
set region_groups {}
set stream [open $::env(FLOW_DIR)/spares.cfg]
foreach line [split [read $stream] "\n"] {
  set fields [regsub {#.*} $line ""]
  if { [llength $fields] == 0 } {
    continue
  }
  if { [lindex $fields 0] == "cell" && [llength $fields] == 4 } {
    lappend ::spare_kinds [lrange $fields 1 3]
  } elseif { [lindex $fields 0] == "groups" && [llength $fields] == 3 } {
    lappend region_groups [lrange $fields 1 2]
  } else {
    utl::error FLW 761 "spares.cfg: cannot read '[string trim $line]'"
  }
}
close $stream

# the channels, the band's quarters and the spine halves
set core [$block getCoreArea]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set boxes $::channels
for { set quarter 0 } { $quarter < 4 } { incr quarter } {
  set x1 [expr { $::core_llx + $quarter * $::band_quarter }]
  lappend boxes [list band_$quarter $x1 $::band_bottom [expr { $x1 + $::band_quarter }] $::band_top]
}
lappend boxes [list spine_south $::spine_left $core_lly $::spine_right $::band_bottom]
lappend boxes [list spine_north $::spine_left $::band_top $::spine_right $core_ury]

proc spare_name { region kind } {
  dict incr ::spare_counts "$region $kind"
  return "spare_${region}_${kind}_[expr { [dict get $::spare_counts "$region $kind"] - 1 }]"
}

proc spare_cell { master name fence } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if { $fence != "NULL" } {
    $fence addInst $inst
  }
  lappend ::group_cells $inst
  return $inst
}

# a tie cell drives eight inputs at most, the library's fanout limit
proc tie_input { iterm level region fence } {
  set net [dict get $::group_ties $level]
  if { $net == "NULL" || [llength [$net getITerms]] > 8 } {
    set inst [spare_cell [lindex {sg13g2_tielo sg13g2_tiehi} $level] \
      [spare_name $region [lindex {tie_low tie_high} $level]] $fence]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_net"]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        $output connect $net
      }
    }
    dict set ::group_ties $level $net
  }
  $iterm connect $net
}

# Every input is tied low but the active-low resets, which are tied high.
# The flops take the clock from the tree like every other register,
# because the timer counts a clock pin tied to a constant as an unclocked
# register.
proc add_group { region x y fence } {
  set ::group_cells {}
  set ::group_ties [dict create 0 NULL 1 NULL]
  foreach kind $::spare_kinds {
    lassign $kind master name count
    for { set i 0 } { $i < $count } { incr i } {
      spare_cell $master [spare_name $region $name] $fence
    }
  }
  foreach inst $::group_cells {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $pin == "CLK" } {
        $iterm connect $::spare_clock
      } else {
        tie_input $iterm [string match *_B $pin] $region $fence
      }
    }
  }

  # The flops stay free, because the tree builder reconnects their clock
  # pins and stops on a kept cell.
  foreach inst $::group_cells {
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }

  # side by side in rows of about 30 um, for the legalizer to settle
  set offset 0.0
  set row 0
  foreach inst $::group_cells {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if { $offset + $width > 30.0 } {
      set offset 0.0
      incr row
    }
    $inst setLocation [ord::microns_to_dbu [expr { $x + $offset }]] [ord::microns_to_dbu [expr { $y + 3.78 * $row }]]
    $inst setPlacementStatus PLACED
    set offset [expr { $offset + $width }]
  }
  return [llength $::group_cells]
}

# Groups stand along the long side of their region, a third of the way
# across, away from the trunk and control buffers on the centre lines.
set ::spare_counts [dict create]
set ::spare_clock [[$block findBTerm core_clk] getNet]
set added 0
set group_count 0
foreach box $boxes {
  lassign $box region x1 y1 x2 y2
  set groups 0
  foreach item $region_groups {
    if { [string match [lindex $item 0] $region] } {
      set groups [lindex $item 1]
      break
    }
  }
  set fence [$block findGroup $region]
  set along [expr { $x2 - $x1 >= $y2 - $y1 }]
  for { set group 0 } { $group < $groups } { incr group } {
    set share [expr { ($group + 0.5) / $groups }]
    if { $along } {
      set x [expr { $x1 + $share * ($x2 - $x1) }]
      set y [expr { $y1 + ($y2 - $y1) / 3 }]
    } else {
      set x [expr { $x1 + ($x2 - $x1) / 3 }]
      set y [expr { $y1 + $share * ($y2 - $y1) }]
    }
    incr added [add_group $region $x $y $fence]
    incr group_count
  }
}
set ties 0
dict for {key count} $::spare_counts {
  if { [string match "* tie_*" $key] } {
    incr ties $count
  }
}
puts "spares: $group_count groups in [llength $boxes] regions, $added cells of which $ties tie cells"
