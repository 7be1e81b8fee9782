BIST_MK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BIST_ROOT := $(abspath $(BIST_MK_DIR)../..)

include $(BIST_ROOT)/tools/bist.mk

BIST_RTL ?= $(or $(RTL_FILES),$(sort $(wildcard $(BIST_ROOT)/rtl/*.sv)))
BIST_BENCH = $(BIST_MK_DIR)bist_fault_pkg.sv $(BIST_MK_DIR)sram_model.sv $(BIST_MK_DIR)bist_faults_tb.sv
BIST_BUILD = $(CHECKS_BUILD)/bist

.PHONY: check-bist-faults check-bist-faults-rtl test-bist-faults check-bist-faults-q256

# The simulator exits 1 on an error, and the bench closes with its verdict.
define bist_run
@mkdir -p $(BIST_BUILD)
$(BIST_SIM_CMD) $(1) $(BIST_CELL_MODELS) $(BIST_BENCH) > $(BIST_BUILD)/$(2).log 2>&1; \
  status=$$?; grep 'bist_faults PASS\|bist_faults FAIL' $(BIST_BUILD)/$(2).log \
    || echo "bist_faults FAIL: no verdict in $(BIST_BUILD)/$(2).log"; \
  test $$status -eq 0 || echo "bist_faults FAIL: the simulator exited $$status, see $(BIST_BUILD)/$(2).log"; \
  test $$status -eq 0 && grep -q '^bist_faults PASS' $(BIST_BUILD)/$(2).log
endef

check-bist-faults-rtl:
	$(call bist_run,$(BIST_RTL),rtl)

check-bist-faults:
	$(call bist_run,$(FINAL_NETLIST),final)

# bad input: the collar compares only the low half of each word, which must
# leave the faults in bits 32 to 63 unflagged, in four runs of six (seven at
# 256 words, with the run of upper address faults)
BIST_RUNS = $(if $(filter 64,$(SRAM_WORDS)),6,7)
$(BIST_BUILD)/broken/mbist_collar.sv: $(BIST_ROOT)/rtl/mbist_collar.sv
	@mkdir -p $(@D)
	sed 's/read_data != {64{expect_held_q}}/read_data[31:0] != {32{expect_held_q}}/' $< > $@
	@grep -q 'read_data\[31:0\] !=' $@ || { echo "test-bist-faults: the compare was not found in $<"; rm -f $@; exit 1; }

test-bist-faults: $(BIST_BUILD)/broken/mbist_collar.sv
	$(BIST_SIM_CMD) $(filter-out %/mbist_collar.sv,$(BIST_RTL)) $< $(BIST_CELL_MODELS) $(BIST_BENCH) \
	  > $(BIST_BUILD)/broken.log 2>&1; test $$? -eq 1
	grep 'bist_faults FAIL: 4 of $(BIST_RUNS) runs wrong' $(BIST_BUILD)/broken.log

# the memory test of the 256-word level on RTL, and its bad input
check-bist-faults-q256:
	$(MAKE) --no-print-directory -C $(BIST_ROOT) check-bist-faults-rtl test-bist-faults TOP=hailstone_sched_q256
