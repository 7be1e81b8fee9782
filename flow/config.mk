export DESIGN_NAME = hailstone_sched
export DESIGN_NICKNAME = hailstone_sched
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# synthesis
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds

# floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.667
export SUPPLY_BAR_WIDTH = 30
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_replace.tcl
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export SKIP_LAST_GASP = 1

# macros and pins
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)rows.tcl
export SRAM_KEEPOUT = 4

# power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)supply_pins.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)save_resized.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)save_placed.tcl
