TOOLS_CHECKS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TOOLS_CHECKS_ROOT := $(abspath $(TOOLS_CHECKS_DIR)..)

# four-state simulation, from an unknown start, without cell timing, of
# the level's top with its SRAM
CHECK_SIM ?= poppy
CHECK_SIM_THREADS ?= 4
CHECK_SIM_FLAGS = sim --timescale 1ns/1ps -nospecify --threads $(CHECK_SIM_THREADS) \
  -D DUT_TOP=$(DESIGN) -D SRAM_WORDS=$(SRAM_WORDS)
CHECK_CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM_MACRO).v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# inputs, shared with scripts/checks.mk
CHECKS_BUILD ?= $(or $(BUILD_DIR),$(TOOLS_CHECKS_ROOT)/build)/checks
RESULTS ?= $(or $(BUILD_DIR),$(TOOLS_CHECKS_ROOT)/build)/flow/results/ihp-sg13g2/$(DESIGN)/base
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SYNTH_NETLIST ?= $(or $(NETLIST),$(TOOLS_CHECKS_ROOT)/build/synth/$(DESIGN).v)
XSTATE_RTL ?= $(or $(RTL_FILES),$(sort $(wildcard $(TOOLS_CHECKS_ROOT)/rtl/*.sv)))
XSTATE_BENCH = $(TOOLS_CHECKS_ROOT)/tests/netlist/xcheck_tb.sv
SCAN_BENCH = $(TOOLS_CHECKS_ROOT)/tests/netlist/scan_flush_tb.sv

.PHONY: check-xstate check-xstate-synth check-xstate-rtl check-scan test-xstate test-xstate-final test-scan

# The simulator exits 1 on an error, and the bench closes with its verdict.
# A run without that line has not judged anything.
define xstate_run
@mkdir -p $(CHECKS_BUILD)/xstate
$(CHECK_SIM) $(CHECK_SIM_FLAGS) $(1) $(CHECK_CELL_MODELS) $(XSTATE_BENCH) --top xcheck_tb > $(CHECKS_BUILD)/xstate/$(2).log 2>&1; \
  status=$$?; grep '^xcheck\|xstate_reset' $(CHECKS_BUILD)/xstate/$(2).log; \
  test $$status -eq 0 && grep -q '^xstate_reset PASS' $(CHECKS_BUILD)/xstate/$(2).log
endef

check-xstate:
	$(call xstate_run,$(FINAL_NETLIST),final)

check-xstate-synth:
	$(call xstate_run,$(SYNTH_NETLIST),synth)

check-xstate-rtl:
	$(call xstate_run,$(XSTATE_RTL),rtl)

check-scan: $(CHECKS_BUILD)/scan/lengths.f
	$(CHECK_SIM) $(CHECK_SIM_FLAGS) $(SCAN_NETLIST) $(CHECK_CELL_MODELS) $(SCAN_BENCH) --top scan_flush_tb -f $< \
	  > $(CHECKS_BUILD)/scan/shift.log 2>&1; status=$$?; grep '^scan' $(CHECKS_BUILD)/scan/shift.log; \
	  test $$status -eq 0 && grep -q '^scan_shift PASS' $(CHECKS_BUILD)/scan/shift.log

# bad inputs: the core reset cut off in the synthesized and in the final
# netlist, and one scan input left open
define xstate_cut_run
$(call cut_netlist,$(1),xstate_$(2),--tie "core_rst_n=1'b1")
$(CHECK_SIM) $(CHECK_SIM_FLAGS) $(CHECKS_BUILD)/tests/xstate_$(2).v $(CHECK_CELL_MODELS) $(XSTATE_BENCH) --top xcheck_tb \
  > $(CHECKS_BUILD)/tests/xstate_$(2).log 2>&1; test $$? -eq 1
grep 'xstate_reset FAIL: [1-9]' $(CHECKS_BUILD)/tests/xstate_$(2).log
endef

test-xstate: $(SYNTH_NETLIST)
	$(call xstate_cut_run,$(SYNTH_NETLIST),synth)

test-xstate-final:
	$(call xstate_cut_run,$(FINAL_NETLIST),final)

test-scan: $(CHECKS_BUILD)/scan/lengths.f
	$(call cut_netlist,$(SCAN_NETLIST),scan_cut,--open SCD --nth 500)
	$(CHECK_SIM) $(CHECK_SIM_FLAGS) $(CHECKS_BUILD)/tests/scan_cut.v $(CHECK_CELL_MODELS) $(SCAN_BENCH) --top scan_flush_tb \
	  -f $(CHECKS_BUILD)/scan/lengths.f > $(CHECKS_BUILD)/tests/scan_cut.log 2>&1; test $$? -eq 1
	grep 'scan_shift FAIL: 1 of 9 chains' $(CHECKS_BUILD)/tests/scan_cut.log
