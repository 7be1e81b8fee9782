source $::env(FLOW_DIR)/regroup.tcl

# Buffers that joined a tile move to it, so their nets are sized again.
regroup
estimate_parasitics -placement
repair_design_helper

write_def $::env(RESULTS_DIR)/3_4_place_resized.def
