# the 256-word level: the 64-word level's settings with its own SRAM,
# outline and grid current
export DESIGN_NAME = hailstone_sched_q256
export SRAM_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist

# the outline of the RTL freeze at 56%: core 2,506.56 x 1,576.26 um
export OUTLINE_ROWS = 417
export OUTLINE_SITES = 5222

# The band's logic fills the spine beside it, and nearly all of a channel's
# wires leave through its mouth: 292 to 344 nets crossed a channel 18 um
# from its mouth in trial 21b, against 210 to 276 in release 2.1, and at 70%
# the north mouths were up to four tracks over (trials 21a and 21c).
export CHANNEL_TRACK_SHARE = 0.65

# Register skew aims at 0.30 ns. The latest leaves were gated branches of
# the tiles' write and staging registers, whose gates sit in the middle of
# a 784 um strip and drive four levels of tree below them; balanced to the
# 90% arrival, sign-off gave 0.395 ns (trial 21d). Late gates take their
# clock from higher up the tree, and early leaves are balanced to within
# 0.06 ns of the target: 0.268 ns (trial 21g).
export CLOCK_GATE_RAISE = 1
export CLOCK_LEAF_BALANCE = 0.06 0.9

# Clock slew aims at 0.27 ns at the slow corner once routed. A gated
# tree's first cell is sized until its loads see at most this at placement.
export CLOCK_GATE_ROOT_SLEW = 0.22

# Data slew aims at 0.73 ns. Without a target in the repair stage the
# round's full route left 0.742 ns at rebuffer12684/A (run 22), and with
# this one 0.714 ns at +0.275 ns of setup (trial 23q). The setup margin,
# the register spread and the tile taps' own balance of the 64-word level
# were not tried here.
export ECO_SLEW_TARGET = 0.73
export ECO_SETUP_MARGIN =
export ECO_CLOCK_SPREAD =
export CLOCK_TAP_BALANCE =

# the BIST peak of 16 x 256x64 at March C- and 160 MHz with release 2.1's
# logic, about 155 mW (155.3 mW in trial 21h); 1.25 times that at 1.2 V
export GRID_RAIL_CURRENT_MA = 162

# Metal5 straps over a strip, where a tap's TopMetal1 strap meets them:
# twice as wide for half a TopMetal1 pitch (96.7 um) on each side
export GRID_TAP_METAL5_WIDTH = 4.0
export GRID_TAP_METAL5_REACH = 48.0

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
