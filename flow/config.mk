export DESIGN_NAME ?= hailstone_sched
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export SRAM_MACRO ?= RM_IHPSG13_1P_64x64_c2_bm_bist
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# synthesis
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_MACRO).gds

# floorplan
export CORE_UTILIZATION = 56
export DIE_ASPECT_RATIO = 1.5
# the outline of the RTL freeze at window depth 1: core 2,083.20 x 1,292.76 um
export OUTLINE_ROWS ?= 342
export OUTLINE_SITES ?= 4340
export SUPPLY_BAR_WIDTH = 20
export SUPPLY_BAR_GAP = 4
export SUPPLY_BAR_CLEARANCE = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_replace.tcl
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)pre_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
# Sign-off's extraction of the routed layout read capacitance up to a fifth
# above the router's estimate, and three repair buffers ended over the
# 300 fF limit (run 06), so the flow repairs capacitance to 80% of it.
export CAP_MARGIN = 20
# Repair aims a fifth under the data slew limit for the same reason.
export SLEW_MARGIN = 20
export SKIP_LAST_GASP = 1
# The repair stage holds data slew to 0.73 ns, 20 ps inside the limit, and
# repairs setup to 0.3 ns: it had stopped at its stock 0.1 ns margin with
# +0.237 ns on one layout (trial 23f), under the 0.25 ns aim.
export ECO_SLEW_TARGET ?= 0.73
export ECO_SETUP_MARGIN ?= 0.3
# Register skew aims at 0.30 ns. The tree stage's leaf balance left 0.409
# ns at sign-off on run 24's first layout, whose leaf means it had put
# within 0.23 ns by estimate, so the repair stage holds the registers to
# a spread of 0.26 ns on the routed layout.
export ECO_CLOCK_SPREAD ?= 0.26

# macros and pins
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)tiles.tcl
export SRAM_KEEPOUT = 4
# share of a channel's free tracks that its wires may take
export CHANNEL_TRACK_SHARE ?= 0.7
export SRAM_PIN_KEEPOUT = 8

# power grid
# one rail's current at 1.25 times the BIST peak
export GRID_RAIL_CURRENT_MA ?= 125
# The south-east VDD tap's TopVia1 array fed a 2 um Metal5 strap over
# bank 7's strip at 0.907 of the current density limit at the BIST peak
# (release 2.1): the straps beside each tap are 4 um wide for 48 um on
# each side, as at the 256-word level.
export GRID_TAP_METAL5_WIDTH ?= 4.0
export GRID_TAP_METAL5_REACH ?= 48.0
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)supply_pins.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)control_nets.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)save_resized.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)save_placed.tcl

# clock tree
# Liberty's fanout limit of 8 binds the clock too. The port budgets are read
# again once the tree exists, in the hook, ahead of timing repair.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets
export SRAM_CLOCK_LEAD = slow 1.0 fast 0.4
# leaf balance: tolerance (ns) and the share of registers whose arrival sets the target
# Balanced to the median, the late gated branches stood up to 0.32 ns behind
# it and set the port register skew (0.234 ns); to the arrival of 90% of the
# registers, 0.095 ns (run 19).
# Release 2.1's register skew (0.462 ns) came from late gated branches
# four levels deep behind size-1 gates hung from leaves (bank 15's queue,
# 2.406 ns), and early leaves left 0.12 ns short of the target (u_cfg,
# 1.944 ns). Late gates now take their clock from higher up the tree, the
# first cell behind each gate is sized for 0.22 ns, and early leaves are
# balanced to within 0.07 ns. Within 0.06 ns, the balance's 1,935 cells
# took the functional peak to 58.03 mW (trial 23d); within 0.08 ns,
# register skew read 0.298 ns (trial 23g).
export CLOCK_LEAF_BALANCE ?= 0.07 0.9
export CLOCK_GATE_RAISE ?= 1
export CLOCK_GATE_ROOT_SLEW ?= 0.22
# Tap balance: the tile taps spread from 1.88 to 2.17 ns at placement, and
# each early one now gets delay stages up to within 0.1 ns of the tiles'
# mean, one cell where the leaf balance would put one at each of its leaves.
export CLOCK_TAP_BALANCE ?= 0.1 mean
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1

# routing
# The router stops by itself once its rounds gain nothing, which took
# about 50 here; the stock limit of 30 ended with overflow still falling.
# Routed by slack, the last reroute left 2 to 33 gcell edges one track over
# in the edge corridors, where the enqueue and read buses run north-south;
# routed without it, none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -critical_nets_percentage 0 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
