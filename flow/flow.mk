FLOW_MK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_MK_DIR)..)

# each level has its SRAM, its flow settings and a build folder of its own
TOP ?= hailstone_sched
ifeq ($(TOP),hailstone_sched_q256)
SRAM_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_CONFIG = $(FLOW_MK_DIR)config_q256.mk
BUILD_DIR ?= $(PROJECT_DIR)/build/q256
else
SRAM_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
FLOW_CONFIG = $(FLOW_MK_DIR)config.mk
BUILD_DIR ?= $(PROJECT_DIR)/build
endif
export SRAM_MACRO

SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_BUILD = $(BUILD_DIR)/flow
STAMPS = $(FLOW_BUILD)/stamps
DESIGN = $(TOP)
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/$(DESIGN)/base
LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/$(DESIGN)/base
PLACED_DEF = $(RESULTS)/3_place.def

# inputs
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
SDC_FILES = $(sort $(wildcard $(dir $(FLOW_SDC))*.sdc))
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# the stock flow, on the place and route tool, from the synthesized netlist
ORFS = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FLOW_SDC) FLOW_SDC_FILE=$(FLOW_SDC)

ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/$(DESIGN)/eco
VIEWS = $(FLOW_BUILD)/views

# The layout of record is a metal-only change on a released base layout,
# which its own make target rebuilds from the release's commit.
BASE_RELEASE ?= 1.1
BASE_FLOW = $(BUILD_DIR)/releases/$(BASE_RELEASE)/build/flow
BASE_RESULTS ?= $(BASE_FLOW)/results/ihp-sg13g2/$(DESIGN)/eco
BASE_FLOORPLAN_DEF = $(BASE_FLOW)/results/ihp-sg13g2/$(DESIGN)/base/2_floorplan.def
BASE_SCAN_REPORT = $(BASE_FLOW)/reports/ihp-sg13g2/$(DESIGN)/base/scan_chains.rpt
METAL_ECO_CHANGE ?= $(FLOW_MK_DIR)revision_b.tcl
METAL_ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/metal_eco
METAL_ECO_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/$(DESIGN)/metal_eco
# The layout of record is the routed base after its repair stage. The metal
# change above stays for the next revision on spare cells.
FINAL_VARIANT = eco
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_REPORTS = $(ECO_REPORTS)
FINAL_DEF_ECO = $(FINAL_RESULTS)/6_final.def

FLOORPLAN_SCRIPTS = $(FLOW_CONFIG) $(addprefix $(FLOW_MK_DIR),config.mk outline.tcl scan_replace.tcl tracks.tcl \
  fastroute.tcl macro_place.tcl pins.tcl rows.tcl tiles.tcl pdn.tcl supply_pins.tcl)
PLACE_SCRIPTS = $(addprefix $(FLOW_MK_DIR),scan_stitch.tcl spares.tcl spares.cfg regions.tcl control_nets.tcl \
  reset_tree.tcl regroup.tcl save_resized.tcl save_placed.tcl)
CTS_SCRIPTS = $(addprefix $(FLOW_MK_DIR),regions.tcl cts_pre.tcl cts_post.tcl clock_lead.tcl)
GROUTE_SCRIPTS = $(addprefix $(FLOW_MK_DIR),pre_global_route.tcl route_capacity.tcl route_overflow.tcl channel_nets.tcl post_global_route.tcl congestion_map.py images.tcl)
ECO_SCRIPTS = $(addprefix $(FLOW_MK_DIR),eco.tcl route_capacity.tcl route_overflow.tcl extract.tcl clock_lead.tcl regroup.tcl unique_names.tcl via_resistance.tcl)
VIEW_SCRIPTS = $(addprefix $(FLOW_MK_DIR),views.tcl view_parasitics.tcl)
METAL_ECO_SCRIPTS = $(addprefix $(FLOW_MK_DIR),metal_eco.tcl spare_eco.tcl fastroute.tcl) $(METAL_ECO_CHANGE) \
  $(PROJECT_DIR)/scripts/eco_picture.py \
  $(PROJECT_DIR)/scripts/eco_moved.py

.PHONY: synth floorplan place cts groute route final eco metal-eco views picture FORCE

synth: $(NETLIST)
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
groute: $(STAMPS)/groute.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
eco: $(STAMPS)/eco.done
metal-eco: $(STAMPS)/metal_eco.done
views: $(STAMPS)/views.done

# A stage runs again when the content of its inputs changes: each
# .inputs file holds their hashes and is replaced only when they differ.
$(STAMPS)/%.inputs: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(INPUTS_$*))"
	@sha256sum $(INPUTS_$*) > $@.new
	@sed -i 's| .*/| |' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

INPUTS_synth = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(FLOW_MK_DIR)cell_counts.py $(FLOW_MK_DIR)sram_names.py $(TOOLS_DIR)tools.mk
INPUTS_floorplan = $(NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(TOOLS_DIR)tools.mk
INPUTS_place = $(STAMPS)/floorplan.inputs $(PLACE_SCRIPTS)
INPUTS_cts = $(STAMPS)/place.inputs $(CTS_SCRIPTS)
INPUTS_groute = $(STAMPS)/cts.inputs $(GROUTE_SCRIPTS)
INPUTS_route = $(STAMPS)/groute.inputs
INPUTS_final = $(STAMPS)/route.inputs
INPUTS_eco = $(STAMPS)/final.inputs $(ECO_SCRIPTS)
INPUTS_metal_eco = $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(METAL_ECO_SCRIPTS) $(TOOLS_DIR)tools.mk
INPUTS_views = $(STAMPS)/eco.inputs $(VIEW_SCRIPTS)

$(STAMPS)/floorplan.inputs: $(NETLIST)
$(STAMPS)/place.inputs: $(STAMPS)/floorplan.inputs
$(STAMPS)/cts.inputs: $(STAMPS)/place.inputs
$(STAMPS)/groute.inputs: $(STAMPS)/cts.inputs
$(STAMPS)/route.inputs: $(STAMPS)/groute.inputs
$(STAMPS)/final.inputs: $(STAMPS)/route.inputs
$(STAMPS)/eco.inputs: $(STAMPS)/final.inputs
$(STAMPS)/metal_eco.inputs: $(BASE_RESULTS)/6_final.odb
$(STAMPS)/views.inputs: $(STAMPS)/eco.inputs

# synthesis, counted without buffers as well
$(NETLIST): $(STAMPS)/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(PROJECT_DIR)/rtl"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "missing constraints $(FLOW_SDC)"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN) SYNTH_MACROS=$(SRAM_MACRO) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_SDC_DIRS="$(dir $(FLOW_SDC)) /opt/signoff" \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SEED=$(SYNTH_SEED) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 $(FLOW_MK_DIR)sram_names.py $@
	python3 $(FLOW_MK_DIR)cell_counts.py $@ $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef > $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt
	$(call synth_mapping,$(SYNTH_DIR)/counts.txt,$(SYNTH_MAX_CELLS))
	touch $@

# Synthesis lands in one of two mappings about 950 cells apart (the
# synthesis trace). The build stops in the larger one, so that the seed is
# chosen again on purpose rather than taken.
# The 256-word level lands at 30,714 to 30,981 cells with seeds 0 to 3.
SYNTH_MAX_CELLS ?= $(if $(filter hailstone_sched_q256,$(DESIGN)),31400,30400)
synth_mapping = awk -v limit=$(2) '$$1 == "standard" && $$2 == "cells" { found = 1; \
  if ($$3 > limit) { printf "synthesis: %d cells, above the smaller mapping'"'"'s %d\n", $$3, limit; exit 1 } } \
  END { if (!found) { print "synthesis: no cell count in $(1)"; exit 1 } }' $(1)

.PHONY: test-synth-mapping
test-synth-mapping: $(NETLIST)
	$(call synth_mapping,$(SYNTH_DIR)/counts.txt,1000) > $(SYNTH_DIR)/mapping_test.log; test $$? -eq 1
	grep -q '^synthesis: .* cells, above the smaller mapping' $(SYNTH_DIR)/mapping_test.log

# floorplan, scan flops, SRAMs, pins and grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	@test -f $(FLOW_SDC) || { echo "missing constraints $(FLOW_SDC)"; exit 1; }
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# global placement, chains, repair and detailed placement
$(STAMPS)/place.done: $(STAMPS)/place.inputs $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

# clock tree, port budgets from the tree, repair at both corners
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# global route, congestion map and picture; a last route that still leaves
# a gcell edge over after five updates stops the flow here
$(STAMPS)/groute.done: $(STAMPS)/groute.inputs $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	python3 $(FLOW_MK_DIR)congestion_map.py --guides $(RESULTS)/route.guide --def $(RESULTS)/5_1_grt.def \
	  --fastroute $(FLOW_MK_DIR)fastroute.tcl --png $(REPORTS)/congestion.png --csv $(REPORTS)/congestion.csv
	$(ORFS) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=$(FLOW_MK_DIR)images.tcl RUN_LOG_NAME_STEM=images \
	  IMAGE_DEF=$(RESULTS)/5_1_grt.def IMAGE_NAME=placed
	touch $@

# detailed route with antenna repair, then fill cells
$(STAMPS)/route.done: $(STAMPS)/route.inputs $(STAMPS)/groute.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database, DEF, netlist and GDS
$(STAMPS)/final.done: $(STAMPS)/final.inputs $(STAMPS)/route.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ECO on the routed database, written as a variant of its own and finished
# like the base run
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs $(STAMPS)/final.done
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_FROM=$(RESULTS) ECO_TO=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) EXTRACT_EXE=$(VIEW_EXE)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(ORFS) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=$(FLOW_MK_DIR)images.tcl RUN_LOG_NAME_STEM=images_routed \
	  IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_NAME=routed
	touch $@

# the base layout, rebuilt from its release's commit and compared with the
# release's manifest
$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc:
	$(MAKE) --no-print-directory base RELEASE=$(BASE_RELEASE)

# Each level's layout takes the place of its last release in the chip, so
# sign-off holds its outline and pins to that release's final layout,
# rebuilt from the release's commit.
ifeq ($(DESIGN),hailstone_sched)
FROZEN_RELEASE = 2.2
FROZEN_START = $(BUILD_DIR)/releases/$(FROZEN_RELEASE)/build/flow/results/ihp-sg13g2/$(DESIGN)/eco/6_final.def
else
FROZEN_RELEASE = 3.1
FROZEN_START = $(BUILD_DIR)/releases/$(FROZEN_RELEASE)/build/q256/flow/results/ihp-sg13g2/$(DESIGN)/eco/6_final.def
endif
$(FROZEN_START):
	$(MAKE) --no-print-directory base RELEASE=$(FROZEN_RELEASE)

# metal-only change on the base layout: spares carry the change, only the
# nets whose pins changed are routed again, then the final database and GDS
$(STAMPS)/metal_eco.done: $(STAMPS)/metal_eco.inputs
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS)
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS)
	touch $(METAL_ECO_REPORTS)/avoid.txt
	set -e; for pass in 1 2 3 4 5 6; do \
	  $(ORFS) FLOW_VARIANT=metal_eco RESULTS_DIR=$(BASE_RESULTS) run RUN_SCRIPT=$(FLOW_MK_DIR)metal_eco.tcl \
	    RUN_LOG_NAME_STEM=metal_eco_$$pass METAL_ECO_CHANGE=$(METAL_ECO_CHANGE) METAL_ECO_AVOID=$(METAL_ECO_REPORTS)/avoid.txt \
	    METAL_ECO_TO=$(METAL_ECO_RESULTS) METAL_ECO_REPORTS=$(METAL_ECO_REPORTS); \
	  if python3 $(PROJECT_DIR)/scripts/eco_moved.py --before $(BASE_RESULTS)/6_final.def \
	    --after $(METAL_ECO_REPORTS)/routed.def --nets $(METAL_ECO_REPORTS)/nets.txt \
	    --spares $(METAL_ECO_REPORTS)/spares.tsv --avoid $(METAL_ECO_REPORTS)/avoid.txt; then break; fi; \
	  test $$pass -lt 6 || { echo "metal eco: nets outside the change still moved after pass $$pass"; exit 1; }; \
	done
	$(ORFS) FLOW_VARIANT=metal_eco do-6_report do-gds
	python3 $(PROJECT_DIR)/scripts/eco_picture.py --def $(METAL_ECO_RESULTS)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --spares $(METAL_ECO_REPORTS)/spares.tsv \
	  --nets $(METAL_ECO_REPORTS)/nets.txt --out $(METAL_ECO_REPORTS)/eco_nets.png
	touch $@

# the small picture of the final layout for the README and the run records,
# drawn by the open tools and reduced to 64 colours
PICTURE ?= $(BUILD_DIR)/picture/routed.png
PICTURE_CONVERT ?= convert
picture: $(STAMPS)/$(FINAL_VARIANT).done
	mkdir -p $(dir $(PICTURE))
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=$(FLOW_MK_DIR)images.tcl RUN_LOG_NAME_STEM=picture \
	  IMAGE_DEF=$(FINAL_RESULTS)/6_final.def IMAGE_NAME=picture IMAGE_PIXELS=600
	$(PICTURE_CONVERT) $(FINAL_REPORTS)/picture.png -resize 900x -colors 64 PNG8:$(PICTURE)
	$(PICTURE_CONVERT) $(REPORTS)/congestion.png -resize 900x -colors 64 PNG8:$(dir $(PICTURE))congestion.png

# hand-off views of the final layout, one session for each corner, and the
# constraints of each mode as sign-off reads them
VIEW_MODES = func shift capture bist

$(STAMPS)/views.done: $(STAMPS)/views.inputs $(STAMPS)/$(FINAL_VARIANT).done
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/$(DESIGN).sdc $(VIEWS)/6_final.gds $(VIEWS)/6_final.v
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=$(FLOW_MK_DIR)view_parasitics.tcl \
	  RUN_LOG_NAME_STEM=views_parasitics VIEW_DIR=$(VIEWS) VIEW_DEF=$(FINAL_DEF_ECO)
	set -e; for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(FLOW_MK_DIR)views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_SDC=$(FLOW_SDC); \
	done
	set -e; for mode in $(VIEW_MODES); do \
	  $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(FLOW_MK_DIR)views.tcl RUN_LOG_NAME_STEM=views_$$mode \
	    VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(VIEWS) VIEW_SDC=$(FLOW_SDC); \
	done
	set -e; for file in $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(foreach corner,slow fast,$(DESIGN)_$(corner).lib \
	  $(DESIGN)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc); do \
	  test -s $(VIEWS)/$$file || { echo "views: $$file was not written"; exit 1; }; \
	done
	touch $@
