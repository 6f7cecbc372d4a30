{
  "top": "fgd_framer",
  "files": [
    "rtl/fgd_sync.sv",
    "rtl/fgd_clock_gate.sv",
    "rtl/fgd_clock_mux.sv",
    "rtl/fgd_cdc_fifo.sv",
    "rtl/fgd_skid.sv",
    "rtl/fgd_gearbox.sv",
    "rtl/fgd_frame_gen.sv",
    "rtl/fgd_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9411, "target_ns": 0.9411},
    {"port": "tx_clk",   "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "scan_clk", "period_ns": null,   "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lajes_fgd_tb",
    "files": [
      "rtl/fgd_sram_128x64.sv",
      "rtl/fgd_staging.sv",
      "rtl/fgd_router.sv",
      "rtl/fgd_config.sv",
      "rtl/fgd_clock_root.sv",
      "rtl/lajes_fgd.sv",
      "tb/fgd_tb_pkg.sv",
      "tb/lajes_fgd_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases/model_n8_inst0.hex", "tests/cases/model_n8_inst7.hex"],
    "timescale": "1ns/1fs",
    "instance": "dut.u_framer0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=n5",
      "+test=restart",
      "+test=sweep +seed=1",
      "+test=sweep +seed=2 +idle=15",
      "+test=underflow",
      "+test=resets_core +seed=3",
      "+test=resets_tx +seed=4",
      "+test=config",
      "+test=small_n",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fgd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fgd_framer/config.mk", "sdc": ["constraints/fgd_framer_func.sdc", "constraints/fgd_framer_func_scan.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
