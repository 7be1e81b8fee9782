write_def $::env(RESULTS_DIR)/3_4_place_resized.def
