HANDOFF_MK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT := $(abspath $(HANDOFF_MK_DIR)../..)

# the level (the 64-word one unless TOP names another), its layout of
# record, its views and its sign-off runs
HANDOFF_TOP ?= $(or $(DESIGN),$(TOP),hailstone_sched)
HANDOFF_LEVEL = $(filter-out hailstone_sched,$(HANDOFF_TOP:hailstone_sched_%=%))
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build$(addprefix /,$(HANDOFF_LEVEL))
HANDOFF_RUN ?= run 08
HANDOFF_LAYOUT ?= $(HANDOFF_BUILD)/flow/results/ihp-sg13g2/$(HANDOFF_TOP)/eco
HANDOFF_DEF ?= $(HANDOFF_LAYOUT)/6_final.def
HANDOFF_NETLIST ?= $(HANDOFF_LAYOUT)/6_final.v
HANDOFF_VIEWS ?= $(HANDOFF_BUILD)/flow/views
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/$(HANDOFF_TOP)
HANDOFF_FUNCTIONAL ?= $(HANDOFF_BUILD)/signoff/functional_power
HANDOFF_WORK ?= $(HANDOFF_BUILD)/handoff
HANDOFF_OUT ?= $(HANDOFF_ROOT)/runs/handoff$(addprefix _,$(HANDOFF_LEVEL))

# open tools
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD ?= openroad
HANDOFF_STA ?= sta
HANDOFF_PYTHON ?= python3

# kit files
HANDOFF_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/ihp-sg13g2)
HANDOFF_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_MACRO = RM_IHPSG13_1P_$(or $(HANDOFF_LEVEL:q%=%),64)x64_c2_bm_bist
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_PLATFORM)/lef/$(HANDOFF_MACRO).lef
HANDOFF_CELLS_slow = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_fast = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow = $(HANDOFF_PLATFORM)/lib/$(HANDOFF_MACRO)_slow_1p08V_125C.lib
HANDOFF_SRAM_fast = $(HANDOFF_PLATFORM)/lib/$(HANDOFF_MACRO)_fast_1p32V_m55C.lib
HANDOFF_SPEF_slow = $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef
HANDOFF_SPEF_fast = $(HANDOFF_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

HANDOFF_INPUTS = $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_VIEWS)/$(HANDOFF_TOP).lef \
  $(foreach corner,slow fast,$(HANDOFF_VIEWS)/$(HANDOFF_TOP)_$(corner).lib $(HANDOFF_VIEWS)/$(HANDOFF_TOP)_$(corner).spef) \
  $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_FUNCTIONAL)/report.json \
  $(foreach folder,$(HANDOFF_SIGNOFF) $(HANDOFF_FUNCTIONAL),$(foreach net,VDD VSS,$(folder)/ir/$(net).current.csv \
  $(folder)/ir/$(net).voltage.csv $(folder)/ir/$(net).log)) \
  $(foreach mode,func shift capture bist,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C, \
  $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))

.PHONY: handoff handoff-inputs handoff-ports handoff-density test-handoff

# every table and picture of runs/handoff, from the build paths above
handoff: handoff-inputs handoff-ports handoff-density
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/tests/netlist/scan_chains.py $(HANDOFF_NETLIST) --out $(HANDOFF_WORK)/scan_lengths.f
	$(HANDOFF_PYTHON) $(HANDOFF_MK_DIR)timing.py --signoff $(HANDOFF_SIGNOFF) --work $(HANDOFF_WORK) \
	  --views $(HANDOFF_VIEWS) --top $(HANDOFF_TOP) --out $(HANDOFF_OUT) --run "$(HANDOFF_RUN)"
	$(HANDOFF_PYTHON) $(HANDOFF_MK_DIR)abstract.py --def $(HANDOFF_DEF) --lef $(HANDOFF_VIEWS)/$(HANDOFF_TOP).lef \
	  --signoff $(HANDOFF_SIGNOFF) --other $(HANDOFF_FUNCTIONAL) --scan $(HANDOFF_WORK)/scan_lengths.f \
	  --out $(HANDOFF_OUT) --run "$(HANDOFF_RUN)"
	$(HANDOFF_PYTHON) $(HANDOFF_MK_DIR)power.py --bist $(HANDOFF_SIGNOFF) --functional $(HANDOFF_FUNCTIONAL) \
	  --density-bist $(HANDOFF_WORK)/density_bist.csv --density-functional $(HANDOFF_WORK)/density_functional.csv \
	  --def $(HANDOFF_DEF) --macro-lef $(HANDOFF_PLATFORM)/lef/$(HANDOFF_MACRO).lef --out $(HANDOFF_OUT) --run "$(HANDOFF_RUN)"
	@for picture in $(HANDOFF_OUT)/*.png; do \
	  test $$(stat -c %s $$picture) -le 153600 || { echo "handoff FAIL: $$picture is over 150 kB"; exit 1; }; \
	done
	@echo "handoff PASS: tables and pictures of $(HANDOFF_RUN) in $(HANDOFF_OUT)"

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff FAIL: cannot run: $$file is missing or empty"; missing=1; }; \
	done; exit $$missing
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_OUT)

# Each corner has three sessions: the flat layout with sign-off's
# extraction, the same with the views' own, and the Liberty view in a top of
# its own.
define handoff_ports
rm -f $(HANDOFF_WORK)/$(1)_$(2).tsv
HANDOFF_VIEW=$(if $(filter model,$(1)),model,flat) HANDOFF_CORNER=$(2) HANDOFF_CONSTRAINTS=$(HANDOFF_ROOT)/constraints HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  HANDOFF_OUT=$(HANDOFF_WORK)/$(1)_$(2).tsv HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TOP=$(HANDOFF_TOP) \
  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) \
  HANDOFF_SPEF=$(if $(filter flatview,$(1)),$(HANDOFF_VIEWS)/$(HANDOFF_TOP)_$(2).spef,$(HANDOFF_SPEF_$(2))) \
  HANDOFF_LIBS="$(HANDOFF_CELLS_$(2)) $(if $(filter model,$(1)),$(HANDOFF_VIEWS)/$(HANDOFF_TOP)_$(2).lib,$(HANDOFF_SRAM_$(2)))" \
  TMPDIR=/tmp $(if $(filter model,$(1)),$(HANDOFF_STA),$(HANDOFF_OPENROAD)) -no_init -no_splash -threads $(HANDOFF_THREADS) \
  -exit $(HANDOFF_MK_DIR)port_timing.tcl > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/$(1)_$(2).log; echo "handoff FAIL: the $(1) session at $(2) stopped"; exit 1; }
grep '^port timing' $(HANDOFF_WORK)/$(1)_$(2).log

endef

handoff-ports: handoff-inputs
	$(foreach corner,slow fast,$(foreach session,flat flatview model,$(call handoff_ports,$(session),$(corner))))

# The project's current density check writes its worst item of each layer.
# An item over the limit fails the check but still gives the table, while a
# check that could not run gives none.
define handoff_density
rm -f $(HANDOFF_WORK)/density_$(1).csv
TMPDIR=/tmp $(HANDOFF_OPENROAD) -python -exit $(HANDOFF_ROOT)/scripts/check_current_density.py --def $(HANDOFF_DEF) \
  $(addprefix --lef ,$(HANDOFF_LEFS)) --tech-lef $(HANDOFF_TECH_LEF) \
  $(foreach net,VDD VSS,--current $(2)/ir/$(net).current.csv) --table $(HANDOFF_WORK)/density_$(1).csv \
  > $(HANDOFF_WORK)/density_$(1).log 2>&1; grep '^current_density [A-Z]' $(HANDOFF_WORK)/density_$(1).log; \
  test -s $(HANDOFF_WORK)/density_$(1).csv || { echo "handoff FAIL: no current density table at the $(1) peak"; exit 1; }

endef

handoff-density: handoff-inputs
	$(call handoff_density,bist,$(HANDOFF_SIGNOFF))
	$(call handoff_density,functional,$(HANDOFF_FUNCTIONAL))

# bad input: the functional run without its drop results must stop the
# target before anything is written
test-handoff:
	rm -rf $(HANDOFF_WORK)/test && mkdir -p $(HANDOFF_WORK)/test/functional
	cp $(HANDOFF_FUNCTIONAL)/report.json $(HANDOFF_WORK)/test/functional/
	! $(MAKE) --no-print-directory -f $(HANDOFF_MK_DIR)handoff.mk handoff HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_BUILD=$(HANDOFF_BUILD) \
	  HANDOFF_FUNCTIONAL=$(HANDOFF_WORK)/test/functional HANDOFF_OUT=$(HANDOFF_WORK)/test/out HANDOFF_WORK=$(HANDOFF_WORK)/test/work \
	  > $(HANDOFF_WORK)/test/handoff.log 2>&1
	grep -q 'handoff FAIL: cannot run: .*/test/functional/ir/VDD.current.csv is missing' $(HANDOFF_WORK)/test/handoff.log
	test ! -e $(HANDOFF_WORK)/test/out
