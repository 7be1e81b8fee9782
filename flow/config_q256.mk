# the 256-word level: the 64-word level's settings with its own SRAM,
# outline and grid current
export DESIGN_NAME = hailstone_sched_q256
export SRAM_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist

# the outline of the RTL freeze at 56%: core 2,506.56 x 1,576.26 um
export OUTLINE_ROWS = 417
export OUTLINE_SITES = 5222

# 16 x 256x64 at March C- and 160 MHz, with the logic of release 2.1's
# BIST peak, 153 mW; 1.25 times that at 1.2 V
export GRID_RAIL_CURRENT_MA = 160

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
