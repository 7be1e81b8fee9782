# memory test with planted faults
# The test's own SRAM model takes the macro's place, so the kit's SRAM models
# stay out of the cell models.
BIST_CELL_MODELS = $(filter-out %/$(SRAM_MACRO).v %/RM_IHPSG13_1P_core_behavioral_bm_bist.v,$(CHECK_CELL_MODELS))
BIST_SIM_CMD = $(CHECK_SIM) $(CHECK_SIM_FLAGS) --top bist_faults_tb
