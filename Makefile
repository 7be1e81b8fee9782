SHELL := /bin/bash
.DEFAULT_GOAL := help
export PYTHONDONTWRITEBYTECODE := 1

# the level: hailstone_sched (64-word queues) or hailstone_sched_q256
TOP ?= hailstone_sched
CONFIG := signoff/$(TOP).toml
BUILD := $(if $(filter hailstone_sched_q256,$(TOP)),build/q256,build)

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/eco.mk
include scripts/study.mk
include tools/checks.mk
include tools/bench.mk
include tools/equiv.mk
include tests/bist/bist.mk
include tests/formal/formal.mk
include scripts/handoff/handoff.mk
include flow/release.mk

.PHONY: help ci test-model model check-bench check-early check-floorplan signoff

help:
	@echo "make ci         what CI runs: bench, model tests, flow through placement, checks"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      synthesis, floorplan, scan, placement"
	@echo "make signoff    the whole rebuild to GDS and sign-off"
	@echo "make base      a release's layout rebuilt from its commit and compared (RELEASE=1.1)"

# reference model
test-model:
	python3 -m unittest discover -s tests/model

# protocol models
model:
	$(MAKE) -C model/murphi all

# function: lock, design, bench, coverage (from RTL freeze on) and mutants
check-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

# constraints and taps on the placed design
check-early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG)

# The two levels run side by side, each in its own build folder, and the
# 256-word level's output follows the other's. One after the other they took
# 15 min 45 s once the extra bench had joined the mutant runs.
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-q256 > $(BUILD)/ci_q256.log 2>&1 & level=$$!; \
	$(MAKE) --no-print-directory ci-64; status=$$?; \
	wait $$level; level_status=$$?; \
	echo "ci-q256 (its output from $(BUILD)/ci_q256.log):"; cat $(BUILD)/ci_q256.log; \
	test $$level_status -eq 0 || echo "ci: ci-q256 failed"; \
	test $$status -eq 0 -a $$level_status -eq 0

.PHONY: ci-64
ci-64: test-model test-own-checks-cases check-bench check-bist-faults-rtl test-bist-faults check-gating-proofs test-gating-proofs place test-synth-mapping check-placed check-floorplan check-early check-equiv test-base-check

# the 256-word level: its function, its memory test with planted faults, and
# its flow through placement with the floorplan check and sign-off's early
# check on the placed design
.PHONY: ci-q256
ci-q256: check-bist-faults-q256
	$(MAKE) --no-print-directory TOP=hailstone_sched_q256 check-bench place check-floorplan check-early

# whole rebuild to GDS, ECO and views, then sign-off with the BIST peak as
# its power workload, the functional peak as a second configuration, and the
# project's own checks on the final layout; every step runs even when an
# earlier one fails
# The final layout is a base layout, so every spare must be free.
FINAL_LAYOUT = FINAL_DEF=$(FINAL_RESULTS)/6_final.def FINAL_NETLIST=$(FINAL_RESULTS)/6_final.v \
  GDS=$(FINAL_RESULTS)/6_final.gds SPARES_USED= SIGNOFF_DIR=$(abspath $(BUILD))/signoff/$(TOP) \
  FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def SCAN_REPORT=$(REPORTS)/scan_chains.rpt ROUTE_LOGS=$(LOGS)
FUNCTIONAL_POWER = -D power_run=test=workload -D power_from=workload_from_ns -D power_to=workload_to_ns

SIGNOFF_FLAGS ?=

signoff: views synth $(FROZEN_START)
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	signoff run $(CONFIG) $(FUNCTIONAL_POWER) --only power,ir --out $(BUILD)/signoff/functional_power || status=1; \
	$(MAKE) -k --no-print-directory own-checks $(FINAL_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory check-current-density $(FINAL_LAYOUT) \
	  SIGNOFF_DIR=$(abspath $(BUILD))/signoff/functional_power || status=1; \
	$(MAKE) -k --no-print-directory test-own-checks-layout $(FINAL_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory clock-network $(FINAL_LAYOUT) || status=1; \
	exit $$status
