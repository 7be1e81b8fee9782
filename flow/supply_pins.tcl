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

check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/2_floorplan.def
