include = "signoff/hailstone_sched.limits.toml"
design = "design.json"
patience = 2

[vars]
# the build folder, so that a trial layout can be judged in place
build = "build"
power_run = "test=bist"
power_from = "bist_from_ns"
power_to = "bist_to_ns"

# the layout of record is the routed base after its repair stage
[files]
synth = "$build/synth/hailstone_sched.v"
def = "$build/flow/results/ihp-sg13g2/hailstone_sched/eco/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/hailstone_sched/eco/6_final.gds"

[frozen]
start = "$build/releases/2.2/build/flow/results/ihp-sg13g2/hailstone_sched/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the layout takes release 2.2's place in the chip, so its outline, pins, supply taps and their order stay as released"

# modes
# the flow reads func.sdc without HOLD_TEST_INPUTS and so leaves scan_en and
# test_mode free, while sign-off holds them in every mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { HOLD_TEST_INPUTS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# faulted memory tests and a core reset with test_mode high; the bench of
# design.json has its twelve runs and may not reach inside the design, so
# these runs stand here, and they do not count at a release
[[extra_bench]]
top = "hailstone_tb"
files = ["tb/sched_checker.sv", "tb/tap_checker.sv", "tb/sram_faults.sv", "tb/hailstone_tb.sv"]
defines = ["SRAM_FAULTS"]
plusargs = ["+test=bist_faults", "+test=reset_bypass"]

# port budgets that the specification leaves open, derived in Timing
# constraints, section Derivation of the block's own figures
[[timing.port]]
name = ["req_*", "sts_*"]
modes = ["shift"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["core_clk", "tck"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["core_rst_n", "trst_n"]
driver = "sg13g2_buf_2"

# tms and tdi are launched on the falling edge of tck, half a period ahead
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.1, 35.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q"]
reason = "the TAP's start bit, loaded on the falling edge of tck in Update-DR, enters core_clk through u_start_sync, whose stages reset to 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q"]
reason = "BIST done enters tck through u_tap.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q"]
reason = "the fail flags have no reset and change only at the edge at which done rises, so they hold still while the TAP's synchronized done is high, at a core reset too; the TAP captures them only when that done is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses u_core_reset so that the tester drives the reset directly, and it changes the reset only while core_clk is stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously and is released with tms high, so every TAP register takes its reset value again at the first tck edge, and u_tap.u_done_sync resamples done afterwards"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# the kit's extra rules take about an hour on this die (57 minutes in
# run 08), which sets the length of a whole run
[decks]
extra_rules = true

# the BIST peak (March C- on all SRAMs at once, 117 mW in run 08) draws more
# than the functional peak (64 mW), so it is the main workload; the
# functional peak runs as a second configuration with
# -D power_run=test=workload -D power_from=workload_from_ns -D power_to=workload_to_ns
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# the 160 MHz grade: core_clk at 6.25 ns in the functional, capture and
# memory test modes, shorter than the specification's longest period
[[goal]]
figure = "period_core_clk_ns"
max = 6.25
