# the extra bench of sign-off (faulted memory tests and the core reset with
# test_mode high) in the project's simulator, at the level TOP; the kit's cell
# and SRAM models stand in for sign-off's Liberty models
BENCH_FAULT_RUNS = bist_faults reset_bypass
BENCH_FAULT_BUILD = $(CHECKS_BUILD)/bench_faults
BENCH_FAULT_FLAGS = sim --timescale 1ns/1ps -nospecify --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
  -D SRAM_FAULTS $(if $(filter 256,$(SRAM_WORDS)),-D QUEUE_DEPTH=256) --top hailstone_tb
BENCH_FAULT_FILES = $(XSTATE_RTL) $(CHECK_CELL_MODELS) \
  $(addprefix $(TOOLS_CHECKS_ROOT)/tb/,sched_checker.sv tap_checker.sv sram_faults.sv hailstone_tb.sv)

.PHONY: check-bench-faults

# a run passes on its last verdict line and the simulator's exit status
check-bench-faults:
	@mkdir -p $(BENCH_FAULT_BUILD)
	@status=0; for run in $(BENCH_FAULT_RUNS); do \
	  $(CHECK_SIM) $(BENCH_FAULT_FLAGS) $(BENCH_FAULT_FILES) +test=$$run +period_ns=6.25 \
	    > $(BENCH_FAULT_BUILD)/$$run.log 2>&1; code=$$?; \
	  verdict=$$(grep -a '^BENCH' $(BENCH_FAULT_BUILD)/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict, see $(BENCH_FAULT_BUILD)/$$run.log}"; \
	  test $$code -eq 0 && test "$$verdict" = "BENCH PASS" || status=1; \
	done; exit $$status
