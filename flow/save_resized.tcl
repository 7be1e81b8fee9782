source $::env(FLOW_DIR)/regroup.tcl

# Buffers that joined a tile move to it, so their nets are sized again.
regroup
estimate_parasitics -placement
repair_design_helper

write_def $::env(RESULTS_DIR)/3_4_place_resized.def

# Every port keeps its buffer. Setup repair after the tree otherwise folds
# a port buffer into the logic behind it (run 12: cmd_ready drove a NAND
# gate directly, which sign-off's port check fails).
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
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
