TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= 2
SYNTH_SEED ?= 0
SYNTH_SCRIPT = $(TOOLS_DIR)synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# place and route; it takes OpenROAD's commands and the flow's hooks
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

# the place and route tool's own options for the ECO's repairs: setup repair
# changes a few cells of failing paths only, and hold repair pads only the
# ends that miss and never sizes a cell down to make room (it had shrunk
# two NOR gates on a 930 um band-to-tile net, -0.455 ns)
export ECO_SETUP_REPAIR = -few_cells
export ECO_HOLD_REPAIR = -hold_missed_only -skip_size_down

# pictures, from the open tools
VIEW_EXE ?= openroad
