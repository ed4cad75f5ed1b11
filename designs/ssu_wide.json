{
  "top": "ssu",
  "files": [
    "rtl/ssu_sync.sv",
    "rtl/ssu_reset_sync.sv",
    "rtl/ssu_clk_gate.sv",
    "rtl/ssu_clk_scan_mux.sv",
    "rtl/ssu_clk_mux.sv",
    "rtl/ssu_sram_2p.sv",
    "rtl/ssu_bank.sv",
    "rtl/ssu_hit_pipe.sv",
    "rtl/ssu_intake.sv",
    "rtl/ssu_pkt_rx.sv",
    "rtl/ssu_cone_table.sv",
    "rtl/ssu_dispatch.sv",
    "rtl/ssu_sched.sv",
    "rtl/ssu_xbar.sv",
    "rtl/ssu_engine.sv",
    "rtl/ssu_packer.sv",
    "rtl/ssu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_hr", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "clk_lr", "period_ns": 14.545, "target_ns": 14.545},
    {"port": "clk_bx", "period_ns": 24.95, "target_ns": 24.95},
    {"port": "clk_scan", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_bx_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ssu_tb",
    "files": ["model/ssu_model_pkg.sv", "tb/ssu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets +verilator+rand+reset+2",
      "+test=bx_reset",
      "+test=rate_switch",
      "+test=backpressure",
      "+test=orbit",
      "+test=latency",
      "+test=workload",
      "+test=patterns",
      "+test=age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssu_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/levels/ssu_wide.tcl", "sdc": ["constraints/ssu_hr.sdc"]},
  "goal": {"figure": "bench_regions_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Real-time reconstruction of long-lived particles at LHCb using FPGAs"]}
}
