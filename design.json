{
  "top": "tbf",
  "files": [
    "rtl/tbf_sync.sv",
    "rtl/tbf_reset_sync.sv",
    "rtl/tbf_clock_gate.sv",
    "rtl/tbf_sram_1p.sv",
    "rtl/tbf_sram_2p.sv",
    "rtl/tbf_beam_in.sv",
    "rtl/tbf_sequencer.sv",
    "rtl/tbf_lane.sv",
    "rtl/tbf_acc_file.sv",
    "rtl/tbf_feed_path.sv",
    "rtl/tbf_feed_out.sv",
    "rtl/tbf_power_monitor.sv",
    "rtl/tbf_regs.sv",
    "rtl/tbf_ahb.sv",
    "rtl/tbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_fabric", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tbf_tb",
    "files": ["model/tbf_model_pkg.sv", "tb/tbf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=backpressure",
      "+test=bus_load",
      "+test=plan_flags",
      "+test=framing",
      "+test=saturation",
      "+test=feed_clamp",
      "+test=window",
      "+test=ordering"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbf_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tbf_func.sdc", "constraints/tbf_shift.sdc"]},
  "goal": {"figure": "bench_instant_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
