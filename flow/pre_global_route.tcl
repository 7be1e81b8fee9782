# No signal crosses an SRAM strip north or south: Metal2 and Metal3 are
# closed over the macro, and its Metal4 supply pins and obstructions leave
# gaps of 0.26 um, narrower than a wire with its spacing. The router would
# count the tracks that fall in those gaps.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}

source $::env(FLOW_DIR)/channel_nets.tcl

# The edge corridors have no rows, so no pin or rail via stack takes their
# tracks, and the router holds back only the share of the upper layers
# there. With the Metal2 share held back, the outermost gcells of the east
# corridor ended one track over.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set corridors [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $middle_x } {
    set side [list [$die xMin] [$box xMin]]
  } else {
    set side [list [$box xMax] [$die xMax]]
  }
  set key [list {*}$side [expr { [$box yMax] < $middle_y }]]
  set low [$box yMin]
  set high [$box yMax]
  if { [dict exists $corridors $key] } {
    lassign [dict get $corridors $key] known_low known_high
    set low [expr { min($low, $known_low) }]
    set high [expr { max($high, $known_high) }]
  }
  dict set corridors $key [list $low $high]
}
dict for {key span} $corridors {
  lassign $key x1 x2
  set area [lmap value [list $x1 [lindex $span 0] $x2 [lindex $span 1]] { ord::dbu_to_microns $value }]
  foreach layer {Metal2 Metal3} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 0.05
  }
}
