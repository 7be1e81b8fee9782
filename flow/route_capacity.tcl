# Global routing capacity over the SRAMs, set in every session that routes
# globally: the global route stage and the repair stage's rounds.
#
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
