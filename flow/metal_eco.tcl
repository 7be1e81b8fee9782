source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/spare_eco.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# the change and its spares, but those whose wiring moved other nets in an
# earlier pass
source $::env(METAL_ECO_CHANGE)
set stream [open $::env(METAL_ECO_AVOID)]
set ::eco_avoid [split [string trim [read $stream]]]
close $stream
eco_pick_spares
global_route -start_incremental
set touched [eco_connect $::env(METAL_ECO_REPORTS)/spares.tsv]

# Only the nets whose pins changed lose their wires and are routed again:
# the new nets, the nets that gained or lost a pin and the ties that gave up
# an input.
set stream [open $::env(METAL_ECO_REPORTS)/nets.txt w]
foreach net [lsort -command { apply {{a b} {string compare [$a getName] [$b getName]}} } $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream [$net getName]
}
close $stream
global_route -end_incremental
detailed_route -output_drc $::env(METAL_ECO_REPORTS)/drc.rpt -verbose 1
check_antennas -report_file $::env(METAL_ECO_REPORTS)/antennas.log

if { [llength [$block getInsts]] != $cells_before } {
  utl::error FLW 780 "eco: the cell count moved from $cells_before to [llength [$block getInsts]]"
}
puts "eco: [llength $::eco_gates] spares used of $::spares_free_before free, [llength $touched] nets routed again"

write_def $::env(METAL_ECO_REPORTS)/routed.def
write_db $::env(METAL_ECO_TO)/6_1_fill.odb
write_sdc -no_timestamp $::env(METAL_ECO_TO)/6_1_fill.sdc
file copy -force $::env(METAL_ECO_TO)/6_1_fill.sdc $::env(METAL_ECO_TO)/6_final.sdc
