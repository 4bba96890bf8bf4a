{
  "top": "beaminster_sf",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_256x64.sv",
    "rtl/sf_sram_256x128.sv",
    "rtl/sf_cluster_port.sv",
    "rtl/sf_private_pipe.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_xbar.sv",
    "rtl/sf_global_bank.sv",
    "rtl/sf_biq.sv",
    "rtl/sf_snoop_ctrl.sv",
    "rtl/sf_home_link.sv",
    "rtl/sf_apb_regs.sv",
    "rtl/beaminster_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "beaminster_sf_tb",
    "files": ["tb/sf_ref_model.sv", "tb/beaminster_sf_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=snoops",
      "+test=review",
      "+test=parity",
      "+test=slow_cluster",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=3",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/beaminster_sf_func.sdc"]},
  "goal": {"figure": "bench_requests_per_kcycle", "claimed": 2000},
  "lineage": {"kind": "own", "documents": []}
}
