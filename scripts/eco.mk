ECO_MK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Paths through the metal-only change, one mode and corner a session, on
# sign-off's extraction of the final layout; the table keeps each path's
# worst setup and hold over them.
ECO_PATHS_OUT ?= $(CHECKS_BUILD)/eco_paths
ECO_PATHS_MARGIN ?= 0.1
ECO_PATHS_MAX_SLEW ?= 0.75
ECO_PATHS_RUN ?= the final layout
ECO_PATHS_RUNS = $(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),$(mode)_$(corner)))
eco_mode = $(word 1,$(subst _, ,$(1)))
eco_corner = $(patsubst $(call eco_mode,$(1))_%,%,$(1))

.PHONY: eco-paths test-eco-paths

$(ECO_PATHS_OUT)/%.tsv: FORCE
	@mkdir -p $(@D)
	@ECO_MODE=$(call eco_mode,$*) ECO_CORNER=$(call eco_corner,$*) ECO_LIBS="$(SLEW_LIBS_$(call eco_corner,$*))" \
	  ECO_LEFS="$(LAYOUT_LEFS)" ECO_DEF=$(FINAL_DEF) ECO_SPEF=$(SIGNOFF_DIR)/parasitics/$(call eco_corner,$*).spef \
	  ECO_SDC=$(call slew_sdc,$(call eco_mode,$*)) ECO_VARS="$(SLEW_VARS_$(call eco_mode,$*))" ECO_OUT=$@ \
	  $(CHECK_OPENROAD) -no_splash -exit $(ECO_MK_DIR)eco_paths.tcl > $(@:.tsv=.log) 2>&1 \
	  || { rm -f $@; echo "eco_paths FAIL: $* stopped, see $(@:.tsv=.log)"; exit 1; }

eco-paths: $(addprefix $(ECO_PATHS_OUT)/,$(addsuffix .tsv,$(ECO_PATHS_RUNS)))
	$(CHECK_PYTHON) $(ECO_MK_DIR)eco_paths.py $^ --modes $(SLEW_MODES) --corners $(SLEW_CORNERS) \
	  --margin $(ECO_PATHS_MARGIN) --max-slew $(ECO_PATHS_MAX_SLEW) --out $(ECO_PATHS_OUT)/paths.tsv \
	  --rst $(ECO_PATHS_OUT)/paths.rst --run "$(ECO_PATHS_RUN)"

# a table that lacks one corner, and one whose hold falls below the margin
test-eco-paths: eco-paths
	@mkdir -p $(ECO_PATHS_OUT)/tests
	$(CHECK_PYTHON) $(ECO_MK_DIR)eco_paths.py $(filter-out %_fast_1p32V_m40C.tsv,$(wildcard $(ECO_PATHS_OUT)/*_*.tsv)) \
	  --modes $(SLEW_MODES) --corners $(SLEW_CORNERS) --out $(ECO_PATHS_OUT)/tests/paths.tsv \
	  > $(ECO_PATHS_OUT)/tests/missing.log 2>&1; test $$? -eq 1
	grep '^eco_paths FAIL: no setup figure in func at fast_1p32V_m40C' $(ECO_PATHS_OUT)/tests/missing.log
	$(CHECK_PYTHON) $(ECO_MK_DIR)eco_paths.py $(filter %_fast_1p32V_m40C.tsv,$(wildcard $(ECO_PATHS_OUT)/*_*.tsv)) \
	  --modes $(SLEW_MODES) --corners fast_1p32V_m40C --margin 5 --out $(ECO_PATHS_OUT)/tests/paths.tsv \
	  > $(ECO_PATHS_OUT)/tests/margin.log 2>&1; test $$? -eq 1
	grep -q '^eco_paths FAIL: hold .* ns from ' $(ECO_PATHS_OUT)/tests/margin.log
