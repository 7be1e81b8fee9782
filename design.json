{
  "top": "hailstone_sched",
  "files": [
    "rtl/hailstone_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_collar.sv",
    "rtl/req_ingress.sv",
    "rtl/tag_unit.sv",
    "rtl/cfg_regs.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_sram.sv",
    "rtl/cand_window.sv",
    "rtl/bank_timing.sv",
    "rtl/pick_tree.sv",
    "rtl/cmd_egress.sv",
    "rtl/hailstone_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low"}
  ],
  "bench": {
    "top": "hailstone_tb",
    "files": ["tb/sched_checker.sv", "tb/tap_checker.sv", "tb/hailstone_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=latency",
      "+test=bist",
      "+test=tap",
      "+test=config",
      "+test=backpressure",
      "+test=tagwrap",
      "+test=resets",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hailstone_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
