SHELL := /bin/bash
.DEFAULT_GOAL := help
export PYTHONDONTWRITEBYTECODE := 1

TOP := hailstone_sched
CONFIG := signoff/$(TOP).toml
BUILD := build

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/checks.mk
include tools/equiv.mk

.PHONY: help ci test-model model check-bench check-early check-floorplan signoff

help:
	@echo "make ci         what CI runs: bench, model tests, flow through placement, checks"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      synthesis, floorplan, scan, placement"
	@echo "make signoff    the whole rebuild to GDS and sign-off"

# reference model
test-model:
	python3 -m unittest discover -s tests/model

# protocol models
model:
	$(MAKE) -C model/murphi all

# function: lock, design, bench and mutants
check-bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_function

# constraints and taps on the placed design
check-early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

ci: test-model check-bench place check-placed check-floorplan check-early check-equiv
