set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]

# Supply pins only at the four tap sites of each rail: the TopMetal1 strap
# nearest x = W/4 and 3W/4, over both bars from the die edge to the core.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] == $tech_layer && [$box getDY] > [$box getDX] } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  # the grid builder puts a pin wherever a strap meets the die edge
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach tap [list [expr { $die_width / 4 }] [expr { 3 * $die_width / 4 }]] {
    set best {}
    set best_distance 1e12
    foreach strap [lsort -unique $straps] {
      set distance [expr { abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - [ord::microns_to_dbu $tap]) }]
      if { $distance < $best_distance } {
        set best $strap
        set best_distance $distance
      }
    }
    lassign $best xmin xmax
    foreach {ymin ymax} [list 0 [$core yMin] [$core yMax] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tech_layer $xmin $ymin $xmax $ymax
      $pin setPlacementStatus FIRM
    }
  }
}

# Metal5 straps where a tap meets them
# Over an SRAM strip beside a tap, the Metal5 strap next to the tap's
# TopMetal1 strap carries the current that the tap sends west or east
# along it, and at 2 um it took 1.015 of the current density limit at the
# 256-word level's BIST peak (trial 21g). Where a level sets a width, the
# strap is widened to it for a reach on each side of every tap strap.
if { [info exists ::env(GRID_TAP_METAL5_WIDTH)] } {
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set width [ord::microns_to_dbu $::env(GRID_TAP_METAL5_WIDTH)]
  set reach [ord::microns_to_dbu $::env(GRID_TAP_METAL5_REACH)]
  set strips {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend strips [$inst getBBox]
    }
  }
  set widened 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set taps {}
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        lappend taps [list [$box xMin] [$box xMax]]
      }
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] == $metal5 && ![$box isVia] && [$box getDX] > [$box getDY] && [$box getDY] < $width } {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach tap [lsort -unique $taps] {
      lassign $tap tap_low tap_high
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set middle [expr { ($y1 + $y2) / 2 }]
        foreach strip $strips {
          if { $middle <= [$strip yMin] || $middle >= [$strip yMax] || $tap_high <= [$strip xMin] || $tap_low >= [$strip xMax]
               || $tap_high <= $x1 || $tap_low >= $x2 } {
            continue
          }
          set low [expr { max($x1, [$strip xMin], $tap_low - $reach) }]
          set high [expr { min($x2, [$strip xMax], $tap_high + $reach) }]
          odb::dbSBox_create $swire $metal5 $low [expr { $middle - $width / 2 }] $high [expr { $middle + $width / 2 }] STRIPE
          incr widened
        }
      }
    }
  }
  puts "grid: $widened Metal5 straps widened to $::env(GRID_TAP_METAL5_WIDTH) um beside the taps"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/2_floorplan.def
