CHECKS_MK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_MK_DIR)..)

# the level, from flow/flow.mk: its top, SRAM and build folder, the words
# of its SRAM, and the prefix of its instance names
CHECKS_BUILD_DIR = $(or $(BUILD_DIR),$(CHECKS_ROOT)/build)
SRAM_WORDS = $(firstword $(subst x, ,$(patsubst RM_IHPSG13_1P_%,%,$(SRAM_MACRO))))
INSTANCE_PREFIX = $(if $(filter hailstone_sched_q256,$(DESIGN)),u_sched.)

# inputs, which the flow's targets may set
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RESULTS ?= $(CHECKS_BUILD_DIR)/flow/results/ihp-sg13g2/$(DESIGN)/base
REPORTS ?= $(CHECKS_BUILD_DIR)/flow/reports/ihp-sg13g2/$(DESIGN)/base
CHECKS_BUILD ?= $(CHECKS_BUILD_DIR)/checks
FLOORPLAN_DEF ?= $(RESULTS)/2_floorplan.def
FINAL_DEF ?= $(or $(FINAL_RESULTS),$(RESULTS))/6_final.def
FINAL_NETLIST ?= $(or $(FINAL_RESULTS),$(RESULTS))/6_final.v
GDS ?= $(or $(FINAL_RESULTS),$(RESULTS))/6_final.gds
GDS_TOP ?= $(DESIGN)
SIGNOFF_DIR ?= $(CHECKS_BUILD_DIR)/signoff/$(DESIGN)
SUPPLY_NETS ?= VDD VSS
SCAN_NETLIST ?= $(FINAL_NETLIST)
SYNTH_NETLIST ?= $(or $(NETLIST),$(CHECKS_BUILD_DIR)/synth/$(DESIGN).v)
SCAN_REPORT ?= $(REPORTS)/scan_chains.rpt
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
LAYOUT_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef

# open tools
CHECK_THREADS ?= 4
CHECK_OPENROAD ?= openroad
CHECK_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# outline targets, as the level's flow settings give them with the settings
# they include
flow_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_CONFIG) --eval 'flow-setting: ; @echo $$($(1))' \
  flow-setting 2> /dev/null)
OUTLINE_UTILIZATION ?= $(call flow_setting,CORE_UTILIZATION)
OUTLINE_UTILIZATION_TOLERANCE ?= 0.5
OUTLINE_ASPECT ?= $(call flow_setting,DIE_ASPECT_RATIO)
OUTLINE_ASPECT_TOLERANCE ?= 0.05

# clock slew: every mode at every corner, each with the SPEF that sign-off extracted
SLEW_MODES ?= func shift capture bist
SLEW_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SLEW_LIBS_slow_1p08V_125C ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
SLEW_LIBS_typ_1p20V_25C ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
SLEW_LIBS_fast_1p32V_m40C ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
# sign-off holds the test inputs low in func, as its configuration says
SLEW_VARS_func ?= HOLD_TEST_INPUTS 1
slew_sdc = $(or $(SLEW_SDC_$(1)),$(CHECKS_ROOT)/constraints/$(1).sdc)

.PHONY: own-checks check-route-overflow check-current-density check-signal-em check-tm2 check-clock-slew check-outline check-spares clock-network clock-gating
.PHONY: test-own-checks test-route-overflow test-current-density test-signal-em test-tm2 test-clock-slew test-outline test-spares test-scan-trace test-clock-gating

own-checks: check-route-overflow check-current-density check-signal-em check-tm2 check-clock-slew check-outline check-spares check-xstate check-scan check-bist-faults

# every global route that detailed routing follows, with no gcell edge over
ROUTE_LOGS ?= $(or $(LOGS),$(CHECKS_BUILD_DIR)/flow/logs/ihp-sg13g2/$(DESIGN)/base)
check-route-overflow:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) $(CHECKS_MK_DIR)check_route_overflow.py --groute-log $(ROUTE_LOGS)/5_1_grt.log \
	  --eco-log $(ROUTE_LOGS)/6_eco.log | tee $(CHECKS_BUILD)/route_overflow.txt; test $${PIPESTATUS[0]} -eq 0

# bad inputs: the first route with edges over, no report of the last route,
# a repair round without one, and a missing log
ROUTE_OVERFLOW_CASE = $(CHECKS_ROOT)/tests/cases/route_overflow
route_overflow_case = $(CHECK_PYTHON) $(CHECKS_MK_DIR)check_route_overflow.py --groute-log $(ROUTE_OVERFLOW_CASE)/$(1) \
  --eco-log $(ROUTE_OVERFLOW_CASE)/$(2) > $(CHECKS_BUILD)/tests/route_overflow_$(3).log 2>&1
test-route-overflow:
	@mkdir -p $(CHECKS_BUILD)/tests
	$(call route_overflow_case,groute.log,eco.log,good)
	grep -q '^route overflow: PASS, 4 routes' $(CHECKS_BUILD)/tests/route_overflow_good.log
	$(call route_overflow_case,groute_first_over.log,eco.log,first); test $$? -eq 1
	grep -q '^route overflow: the first route after the clock tree leaves gcell edges over' $(CHECKS_BUILD)/tests/route_overflow_first.log
	$(call route_overflow_case,groute_no_last.log,eco.log,last); test $$? -eq 1
	grep -q 'no report of the last route before detailed routing' $(CHECKS_BUILD)/tests/route_overflow_last.log
	$(call route_overflow_case,groute.log,eco_round_missing.log,round); test $$? -eq 1
	grep -q 'no report of the route of repair round 2' $(CHECKS_BUILD)/tests/route_overflow_round.log
	$(call route_overflow_case,groute.log,none.log,missing); test $$? -eq 1
	grep -q "none.log: can't be read" $(CHECKS_BUILD)/tests/route_overflow_missing.log

# clock network: cells by kind and role, and its power in both peak workloads
FUNCTIONAL_SIGNOFF_DIR ?= $(CHECKS_BUILD_DIR)/signoff/functional_power
clock-network:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) $(CHECKS_MK_DIR)clock_network.py $(FINAL_NETLIST) --clock core_clk --clock tck \
	  --power bist=$(SIGNOFF_DIR)/power/instances.tsv --power functional=$(FUNCTIONAL_SIGNOFF_DIR)/power/instances.tsv \
	  | tee $(CHECKS_BUILD)/clock_network.txt

# clock gating: coverage, enables, and the ungated registers at rest in both peak workloads
GATING_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
gating_run = $(CHECK_PYTHON) $(CHECKS_MK_DIR)clock_gating.py $(1) --liberty $(GATING_LIBERTY) --clock core_clk --clock tck \
  --activity functional=$(2) --activity bist=$(SIGNOFF_DIR) --power $(FUNCTIONAL_SIGNOFF_DIR)/power/instances.tsv

clock-gating:
	@mkdir -p $(CHECKS_BUILD)
	$(call gating_run,$(FINAL_NETLIST),$(FUNCTIONAL_SIGNOFF_DIR)) > $(CHECKS_BUILD)/clock_gating.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/clock_gating.txt; exit $$status

# one register without a clock, and one without activity
test-clock-gating:
	$(call cut_netlist,$(FINAL_NETLIST),clock_cut,--open CLK --nth 500)
	@mkdir -p $(CHECKS_BUILD)/tests/gating_activity/activity
	$(call gating_run,$(CHECKS_BUILD)/tests/clock_cut.v,$(FUNCTIONAL_SIGNOFF_DIR)) > $(CHECKS_BUILD)/tests/gating_open.log 2>&1; \
	  test $$? -eq 1
	grep '^clock_gating FAIL: the clock pin of the register .* is open' $(CHECKS_BUILD)/tests/gating_open.log
	cp $(FUNCTIONAL_SIGNOFF_DIR)/activity/run.log.cmd $(CHECKS_BUILD)/tests/gating_activity/activity/
	grep -v -F '$(INSTANCE_PREFIX)g_bank\[0\].u_queue.count_q\[0\]\$$_DFF_PP0_.CLK)' \
	  $(FUNCTIONAL_SIGNOFF_DIR)/activity/activity.tcl > $(CHECKS_BUILD)/tests/gating_activity/activity/activity.tcl
	! cmp -s $(FUNCTIONAL_SIGNOFF_DIR)/activity/activity.tcl $(CHECKS_BUILD)/tests/gating_activity/activity/activity.tcl \
	  || { echo "test-clock-gating: no activity line of $(INSTANCE_PREFIX)g_bank[0].u_queue.count_q[0] to remove"; exit 1; }
	$(call gating_run,$(FINAL_NETLIST),$(CHECKS_BUILD)/tests/gating_activity) > $(CHECKS_BUILD)/tests/gating_activity.log 2>&1; \
	  test $$? -eq 1
	grep '^clock_gating FAIL: functional: no activity for the register $(INSTANCE_PREFIX)g_bank\[0\].u_queue.count_q\[0\]' \
	  $(CHECKS_BUILD)/tests/gating_activity.log

# power grid current density, from sign-off's static IR run
check-current-density:
	$(CHECK_OPENROAD) -python -exit $(CHECKS_MK_DIR)check_current_density.py --def $(FINAL_DEF) \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --tech-lef $(TECH_LEF) \
	  $(foreach net,$(SUPPLY_NETS),--current $(SIGNOFF_DIR)/ir/$(net).current.csv)

# signal and clock wire current at both peak workloads
# Sign-off's activity runs core_clk at 7.14 ns. It is judged at the 160 MHz
# grade's period with the same toggles per cycle, on the typical extraction
# and 1.2 V, as sign-off's power run.
SIGNAL_EM_PERIOD ?= 6.25
SIGNAL_EM_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
signal_em = $(CHECK_OPENROAD) -python -exit $(CHECKS_MK_DIR)check_signal_em.py --def $(1) \
  $(addprefix --lef ,$(LAYOUT_LEFS)) --tech-lef $(TECH_LEF) $(addprefix --liberty ,$(SIGNAL_EM_LIBERTY)) \
  --spef $(2) --ports $(3) --activity $(4)

define signal_em_run
$(call signal_em,$(FINAL_DEF),$(2)/parasitics/typ_1p20V_25C.spef,$(2)/power/ports.sdc,$(2)/activity/activity.tcl) --period $(SIGNAL_EM_PERIOD) \
  --label $(1) > $(CHECKS_BUILD)/signal_em_$(1).txt 2>&1 || failed=1; \
grep '^signal_em' $(CHECKS_BUILD)/signal_em_$(1).txt || echo "signal_em FAIL: $(1): no result in $(CHECKS_BUILD)/signal_em_$(1).txt";
endef

check-signal-em:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; $(call signal_em_run,bist,$(SIGNOFF_DIR)) $(call signal_em_run,functional,$(FUNCTIONAL_SIGNOFF_DIR)) exit $$failed

check-tm2:
	$(KLAYOUT_PYTHON) $(CHECKS_MK_DIR)check_tm2_spacing.py $(GDS) --top $(GDS_TOP)

check_outline = $(CHECK_PYTHON) $(CHECKS_MK_DIR)check_outline.py --def $(1) $(addprefix --lef ,$(LAYOUT_LEFS)) \
  --utilization $(OUTLINE_UTILIZATION) --utilization-tolerance $(OUTLINE_UTILIZATION_TOLERANCE) \
  --aspect $(OUTLINE_ASPECT) --aspect-tolerance $(OUTLINE_ASPECT_TOLERANCE)
outline_targets = @test -n "$(OUTLINE_UTILIZATION)" -a -n "$(OUTLINE_ASPECT)" \
  || { echo "outline FAIL: cannot run: $(FLOW_CONFIG) sets no CORE_UTILIZATION or DIE_ASPECT_RATIO"; exit 1; }

check-outline:
	$(outline_targets)
	$(call check_outline,$(FLOORPLAN_DEF))

# spare cells by region and kind, free or used, their ties and clocks
# With no list of used spares, as on the base layout, every spare must be
# free. After a metal change SPARES_USED names its spares.tsv, which only
# the metal change writes.
SPARES_SETTINGS ?= $(CHECKS_ROOT)/flow/spares.cfg
SPARES_USED ?= $(if $(FINAL_REPORTS),$(wildcard $(FINAL_REPORTS)/spares.tsv))
check_spares = $(CHECK_PYTHON) $(CHECKS_MK_DIR)check_spares.py --def $(1) $(addprefix --lef ,$(LAYOUT_LEFS)) \
  --settings $(SPARES_SETTINGS) $(if $(2),--used $(2))

check-spares:
	$(call check_spares,$(FINAL_DEF),$(SPARES_USED))

# Each mode and corner runs in a session of its own. All of them run, and
# the target fails after the last if any failed.
define slew_run
SLEW_LAYOUT=$(FINAL_DEF) SLEW_LEFS="$(LAYOUT_LEFS)" SLEW_LIBS="$(SLEW_LIBS_$(2))" SLEW_SDC="$(call slew_sdc,$(1))" \
  SLEW_VARS="$(SLEW_VARS_$(1))" SLEW_SPEF=$(SIGNOFF_DIR)/parasitics/$(2).spef SLEW_MODE=$(1) SLEW_CORNER=$(2) \
  $(CHECK_OPENROAD) -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)check_clock_slew.tcl \
  > $(CHECKS_BUILD)/clock_slew/$(1).$(2).log 2>&1 || failed=1; \
grep '^clock_slew' $(CHECKS_BUILD)/clock_slew/$(1).$(2).log \
  || echo "clock_slew FAIL: $(1) $(2): no result in $(CHECKS_BUILD)/clock_slew/$(1).$(2).log";
endef

check-clock-slew:
	@mkdir -p $(CHECKS_BUILD)/clock_slew
	@failed=0; $(foreach corner,$(SLEW_CORNERS),$(foreach mode,$(SLEW_MODES),$(call slew_run,$(mode),$(corner)))) exit $$failed

# scan chain lengths, traced in the netlist
# They are traced on every call, because the netlist may be another
# layout's with an older date than the last trace.
.PHONY: $(CHECKS_BUILD)/scan/lengths.f
$(CHECKS_BUILD)/scan/lengths.f:
	@mkdir -p $(@D)
	$(CHECK_PYTHON) $(CHECKS_ROOT)/tests/netlist/scan_chains.py $(SCAN_NETLIST) --out $@ \
	  $(if $(wildcard $(SCAN_REPORT)),--report $(SCAN_REPORT))

# bad inputs
# Each check must fail on one, and must say so in its own words. The cases
# of the first group are committed or made from the synthesized netlist, and
# CI runs them. The second group cuts or edits the final layout, and every
# sign-off runs it after the own checks.
TESTS_CASES = test-route-overflow test-current-density test-signal-em test-tm2 test-clock-slew test-outline test-xstate
TESTS_LAYOUT = test-spares test-xstate-final test-scan test-scan-trace
.PHONY: test-own-checks-cases test-own-checks-layout test-xstate-final

test-own-checks-cases: $(TESTS_CASES)
test-own-checks-layout: $(TESTS_LAYOUT)
test-own-checks: test-own-checks-cases test-own-checks-layout

# A netlist fault is cut into a fresh copy on every call, and a cut that
# finds nothing to cut stops the test.
define cut_netlist
@mkdir -p $(CHECKS_BUILD)/tests
$(CHECK_PYTHON) $(CHECKS_ROOT)/tests/cases/cut_netlist.py $(1) $(CHECKS_BUILD)/tests/$(2).v $(3)
endef

test-scan-trace:
	$(call cut_netlist,$(SCAN_NETLIST),scan_cut,--open SCD --nth 500)
	$(CHECK_PYTHON) $(CHECKS_ROOT)/tests/netlist/scan_chains.py $(CHECKS_BUILD)/tests/scan_cut.v \
	  --out $(CHECKS_BUILD)/tests/scan_cut.f > $(CHECKS_BUILD)/tests/scan_trace.log 2>&1; test $$? -eq 1
	grep 'chain [0-8] is broken after' $(CHECKS_BUILD)/tests/scan_trace.log

test-current-density:
	@mkdir -p $(CHECKS_BUILD)/tests
	$(CHECK_OPENROAD) -python -exit $(CHECKS_MK_DIR)check_current_density.py \
	  --def $(CHECKS_ROOT)/tests/cases/current_density/grid.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --tech-lef $(TECH_LEF) --current $(CHECKS_ROOT)/tests/cases/current_density/VDD.current.csv \
	  > $(CHECKS_BUILD)/tests/current_density_good.log 2>&1
	grep '^current_density PASS' $(CHECKS_BUILD)/tests/current_density_good.log
	$(CHECK_OPENROAD) -python -exit $(CHECKS_MK_DIR)check_current_density.py \
	  --def $(CHECKS_ROOT)/tests/cases/current_density/grid.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --tech-lef $(TECH_LEF) --current $(CHECKS_ROOT)/tests/cases/current_density/over/VDD.current.csv \
	  > $(CHECKS_BUILD)/tests/current_density_over.log 2>&1; test $$? -eq 1
	grep '^current_density FAIL: 2 items over the limit' $(CHECKS_BUILD)/tests/current_density_over.log

# a thin clock wire with too much load, then no activity, then activity for a pin the layout lacks
SIGNAL_EM_CASE = $(CHECKS_ROOT)/tests/cases/signal_em
signal_em_case = $(call signal_em,$(SIGNAL_EM_CASE)/sample.def,$(SIGNAL_EM_CASE)/$(1),$(SIGNAL_EM_CASE)/ports.sdc,$(2)) \
  > $(CHECKS_BUILD)/tests/signal_em_$(3).log 2>&1

test-signal-em:
	@mkdir -p $(CHECKS_BUILD)/tests
	$(call signal_em_case,sample.spef,$(SIGNAL_EM_CASE)/activity.tcl,good)
	grep '^signal_em PASS' $(CHECKS_BUILD)/tests/signal_em_good.log
	$(call signal_em_case,heavy.spef,$(SIGNAL_EM_CASE)/activity.tcl,heavy); test $$? -eq 1
	grep '^signal_em FAIL: 10 items over the limit on 1 nets' $(CHECKS_BUILD)/tests/signal_em_heavy.log
	$(call signal_em_case,sample.spef,$(SIGNAL_EM_CASE)/none/activity.tcl,missing); test $$? -eq 1
	grep '^signal_em FAIL: cannot run: .*/none/activity.tcl does not exist' $(CHECKS_BUILD)/tests/signal_em_missing.log
	$(call signal_em_case,sample.spef,$(SIGNAL_EM_CASE)/stray/activity.tcl,stray); test $$? -eq 1
	grep '^signal_em FAIL: cannot run: 1 pins of the activity are not in the layout, first r2.Q' \
	  $(CHECKS_BUILD)/tests/signal_em_stray.log

test-tm2:
	@mkdir -p $(CHECKS_BUILD)/tests/tm2
	$(KLAYOUT_PYTHON) $(CHECKS_ROOT)/tests/cases/tm2/make_cases.py $(CHECKS_BUILD)/tests/tm2
	$(KLAYOUT_PYTHON) $(CHECKS_MK_DIR)check_tm2_spacing.py $(CHECKS_BUILD)/tests/tm2/clean.gds \
	  > $(CHECKS_BUILD)/tests/tm2_clean.log 2>&1
	grep '^tm2_spacing PASS' $(CHECKS_BUILD)/tests/tm2_clean.log
	grep '^tm2_shapes PASS' $(CHECKS_BUILD)/tests/tm2_clean.log
	$(KLAYOUT_PYTHON) $(CHECKS_MK_DIR)check_tm2_spacing.py $(CHECKS_BUILD)/tests/tm2/spaced.gds \
	  > $(CHECKS_BUILD)/tests/tm2_spaced.log 2>&1; test $$? -eq 1
	grep '^tm2_spacing PASS' $(CHECKS_BUILD)/tests/tm2_spaced.log
	grep '^tm2_shapes FAIL: 6 TopMetal2 shapes' $(CHECKS_BUILD)/tests/tm2_spaced.log
	$(KLAYOUT_PYTHON) $(CHECKS_MK_DIR)check_tm2_spacing.py $(CHECKS_BUILD)/tests/tm2/close.gds \
	  > $(CHECKS_BUILD)/tests/tm2_close.log 2>&1; test $$? -eq 1
	grep '^tm2_spacing FAIL: 2 places' $(CHECKS_BUILD)/tests/tm2_close.log

define slew_case
SLEW_LAYOUT=$(CHECKS_ROOT)/tests/cases/clock_slew/tree.def \
  SLEW_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
  SLEW_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib SLEW_SDC=$(CHECKS_ROOT)/tests/cases/clock_slew/$(1).sdc \
  SLEW_SPEF=$(CHECKS_ROOT)/tests/cases/clock_slew/tree.spef SLEW_MODE=$(1) SLEW_CORNER=typ_1p20V_25C \
  $(CHECK_OPENROAD) -threads 1 -exit $(CHECKS_MK_DIR)check_clock_slew.tcl > $(CHECKS_BUILD)/tests/clock_slew_$(1).log 2>&1
endef

test-clock-slew:
	@mkdir -p $(CHECKS_BUILD)/tests
	$(call slew_case,loose)
	grep '^clock_slew PASS: loose typ_1p20V_25C' $(CHECKS_BUILD)/tests/clock_slew_loose.log
	$(call slew_case,tight); test $$? -eq 1
	grep '^clock_slew FAIL: tight typ_1p20V_25C: 6 pin edges over the limit' $(CHECKS_BUILD)/tests/clock_slew_tight.log
	$(call slew_case,unlimited); test $$? -eq 1
	grep '^clock_slew FAIL: unlimited .* sets no clock-path slew limit' $(CHECKS_BUILD)/tests/clock_slew_unlimited.log

test-outline:
	@mkdir -p $(CHECKS_BUILD)/tests
	$(outline_targets)
	$(call check_outline,$(CHECKS_ROOT)/tests/cases/outline/square.def) > $(CHECKS_BUILD)/tests/outline.log 2>&1; \
	  test $$? -eq 1
	grep '^outline_utilization FAIL' $(CHECKS_BUILD)/tests/outline.log
	grep '^outline_aspect FAIL' $(CHECKS_BUILD)/tests/outline.log

# A copy of the final layout without one spare, and one with a spare's input
# taken off its tie. Then a list of used spares without one that the layout
# uses, a list with a free spare added, and a layout with used spares checked
# with no list. After a metal change these start from its layout and its
# SPARES_USED. A base layout uses no spare, so a copy of it gets one (a
# buffer between the req_valid port and its load), and the lists start from
# one that names no spare.
SPARES_TEST = $(CHECKS_BUILD)/tests/spares
SPARES_NONE = $(CHECKS_ROOT)/tests/cases/spares/none.tsv
SPARES_PUT_TO_USE = spare_band_1_buffer_0
SPARES_USED_DEF = $(if $(SPARES_USED),$(FINAL_DEF),$(SPARES_TEST)/used.def)
edit_def = $(CHECK_PYTHON) $(CHECKS_ROOT)/tests/cases/spares/edit_def.py
edit_used = $(CHECK_PYTHON) $(CHECKS_ROOT)/tests/cases/spares/edit_used.py

test-spares:
	@mkdir -p $(SPARES_TEST)
	$(edit_def) $(FINAL_DEF) $(SPARES_TEST)/removed.def --remove spare_channel_3_nand_1
	$(call check_spares,$(SPARES_TEST)/removed.def,$(SPARES_USED)) > $(SPARES_TEST)/removed.log 2>&1; test $$? -eq 1
	grep '^spares_count FAIL: channel_3 has 3 sg13g2_nand2_1, 4 listed' $(SPARES_TEST)/removed.log
	$(edit_def) $(FINAL_DEF) $(SPARES_TEST)/open.def --open spare_band_2_aoi22_0/B1
	$(call check_spares,$(SPARES_TEST)/open.def,$(SPARES_USED)) > $(SPARES_TEST)/open.log 2>&1; test $$? -eq 1
	grep '^spares_ties FAIL: spare_band_2_aoi22_0/B1 is open' $(SPARES_TEST)/open.log
	$(if $(SPARES_USED),,$(edit_def) $(FINAL_DEF) $(SPARES_USED_DEF) --use $(SPARES_PUT_TO_USE)/A/X --on req_valid)
	spare=$(if $(SPARES_USED),$$(awk -F'\t' '$$3 == "capture_idcode_n" { print $$4; exit }' $(SPARES_USED)),$(SPARES_PUT_TO_USE)); \
	  test -n "$$spare" || { echo "test-spares: no spare carries capture_idcode_n in $(SPARES_USED)"; exit 1; }; \
	  $(edit_used) $(or $(SPARES_USED),$(SPARES_NONE)) $(SPARES_TEST)/dropped.tsv $(if $(SPARES_USED),--drop $$spare) && \
	  { $(call check_spares,$(SPARES_USED_DEF),$(SPARES_TEST)/dropped.tsv) > $(SPARES_TEST)/dropped.log 2>&1; \
	    test $$? -eq 1; } && \
	  grep "^spares_used FAIL: $$spare drives [^ ]* but is not in .*/dropped.tsv, which counts it as free$$" \
	    $(SPARES_TEST)/dropped.log
	$(edit_used) $(or $(SPARES_USED),$(SPARES_NONE)) $(SPARES_TEST)/added.tsv --add spare_spine_north_nand_0/A
	$(call check_spares,$(FINAL_DEF),$(SPARES_TEST)/added.tsv) > $(SPARES_TEST)/added.log 2>&1; test $$? -eq 1
	grep '^spares_used FAIL: spare_spine_north_nand_0 is in .*/added.tsv but is free in the layout$$' $(SPARES_TEST)/added.log
	$(call check_spares,$(SPARES_USED_DEF)) > $(SPARES_TEST)/unlisted.log 2>&1; test $$? -eq 1
	grep '^spares_used FAIL: [1-9][0-9]* spare cells are used and no list of used spares was given' \
	  $(SPARES_TEST)/unlisted.log

# placed design: macros, supplies, constraints
CHECK_PLACED_DEF ?= $(PLACED_DEF)
CHECK_PLACED_OUT = $(BUILD_DIR)/checks/placed
CHECK_PLACED_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
CHECK_PLACED_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib

.PHONY: check-placed test-check-placed
check-placed: $(CHECK_PLACED_DEF)
	mkdir -p $(CHECK_PLACED_OUT)
	cd $(PROJECT_DIR) && CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_SDC=$(FLOW_SDC) CHECK_OUT=$(CHECK_PLACED_OUT) \
	  CHECK_LEFS="$(CHECK_PLACED_LEFS)" CHECK_LIBS="$(CHECK_PLACED_LIBS)" \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_placed.tcl

# the check must fail on a placed DEF with two SRAMs on top of each other
test-check-placed: $(CHECK_PLACED_DEF)
	mkdir -p $(CHECK_PLACED_OUT)/bad
	python3 $(PROJECT_DIR)/tests/cases/placed/overlap_macros.py $(CHECK_PLACED_DEF) $(CHECK_PLACED_OUT)/bad/overlap.def $(SRAM_MACRO)
	! $(MAKE) --no-print-directory check-placed CHECK_PLACED_DEF=$(CHECK_PLACED_OUT)/bad/overlap.def \
	  CHECK_PLACED_OUT=$(CHECK_PLACED_OUT)/bad
