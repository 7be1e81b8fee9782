STUDY_MK_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Worst setup path of each endpoint within a window of slack, by path class,
# and the worst path of the classes that names can select, in each mode at
# the slow corner on sign-off's extraction of a layout. STUDY_SIGNOFF is a
# sign-off output folder of that layout (--only slack).
STUDY_SIGNOFF ?= $(SIGNOFF_DIR)
STUDY_OUT ?= $(CHECKS_BUILD)/study
STUDY_MODES ?= func capture bist
STUDY_SLACK_MAX ?= 0.3
STUDY_CORNER = slow_1p08V_125C
study_env = STUDY_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(STUDY_CORNER).lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(STUDY_CORNER).lib" \
  STUDY_ODB=$(STUDY_SIGNOFF)/layout/final.odb STUDY_SPEF=$(STUDY_SIGNOFF)/parasitics/$(STUDY_CORNER).spef \
  STUDY_VARS="$(SLEW_VARS_$(1))" STUDY_SDC=$(call slew_sdc,$(1))

.PHONY: study-paths

$(STUDY_OUT)/%_$(STUDY_CORNER)_max.json: FORCE
	@mkdir -p $(@D)
	$(call study_env,$*) STUDY_CHECK=max STUDY_SLACK_MAX=$(STUDY_SLACK_MAX) STUDY_OUT=$@ \
	  $(CHECK_OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit $(STUDY_MK_DIR)study_paths.tcl > $(@:.json=.log) 2>&1
	$(call study_env,$*) STUDY_OUT=$(STUDY_OUT)/$*_classes.json \
	  $(CHECK_OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit $(STUDY_MK_DIR)study_classes.tcl > $(STUDY_OUT)/$*_classes.log 2>&1

study-paths: $(foreach mode,$(STUDY_MODES),$(STUDY_OUT)/$(mode)_$(STUDY_CORNER)_max.json)
	$(CHECK_PYTHON) $(STUDY_MK_DIR)study_paths.py $^ --classes $(foreach mode,$(STUDY_MODES),$(STUDY_OUT)/$(mode)_classes.json) \
	  --tsv $(STUDY_OUT)/setup_paths.tsv | tee $(STUDY_OUT)/classes.txt
