source $::env(FLOW_DIR)/regroup.tcl

# Buffers that joined a tile move to it, so their nets are sized again.
regroup
estimate_parasitics -placement
repair_design_helper

write_def $::env(RESULTS_DIR)/3_4_place_resized.def

# Every port keeps its buffer. Port buffering passed over cmd_ready, whose
# only load is a NAND gate that also takes cmd_valid, and later repair folded
# other port buffers into the logic behind them, which sign-off's port check
# fails (runs 12 and 13). An input left without one gets it here. Clock
# ports are the tree's.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getIoType] != "INPUT"
       || [lsearch -exact $clock_ports [$bterm getName]] >= 0 } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer_$name \
    -net_name port_buffer_${name}_net \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  puts "port buffers: $name had none, one added"
}

set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers: $kept kept from later repair"
