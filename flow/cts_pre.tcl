# Drivers ahead of the tree
# A clock gate's output net spans its tile along the strip, up to 780 um,
# and the gate is a size-1 cell, so a strong buffer beside the gate drives
# the net for the tree to build under. Each SRAM's two clock pins get a
# buffer of their own at the pins for the same reason; the lead is taken
# from its place in the tree after the build.
set block [ord::get_db_block]
set drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_*lgcp* $master] } {
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    lappend drivers [insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name gate_drive -net_name gated_clock]
  } elseif { [[$inst getMaster] getType] == "BLOCK" } {
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found x y
    set wrapper [regsub {[./][^./]+$} [$inst getName] ""]
    lappend drivers [insert_buffer -load_pins [get_pins [list [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK]] \
      -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_clock_drive -net_name sram_clock]
  }
}
set_dont_touch $drivers
detailed_placement
puts "clock drivers: [llength $drivers] buffers at clock gates and SRAM clock pins"
