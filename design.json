{
  "top": "lajes_fgd",
  "files": [
    "rtl/fgd_sync.sv",
    "rtl/fgd_clock_gate.sv",
    "rtl/fgd_clock_mux.sv",
    "rtl/fgd_cdc_fifo.sv",
    "rtl/fgd_skid.sv",
    "rtl/fgd_gearbox.sv",
    "rtl/fgd_frame_gen.sv",
    "rtl/fgd_framer.sv",
    "rtl/fgd_sram_128x64.sv",
    "rtl/fgd_staging.sv",
    "rtl/fgd_router.sv",
    "rtl/fgd_config.sv",
    "rtl/fgd_clock_root.sv",
    "rtl/lajes_fgd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9411, "target_ns": 0.9411},
    {"port": "tx_clk0",  "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "tx_clk1",  "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "tx_clk2",  "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "tx_clk3",  "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "tx_clk4",  "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "tx_clk5",  "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "tx_clk6",  "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "tx_clk7",  "period_ns": 1.4304, "target_ns": 1.4304},
    {"port": "scan_clk", "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n0", "active": "low", "sync": false},
    {"port": "tx_rst_n1", "active": "low", "sync": false},
    {"port": "tx_rst_n2", "active": "low", "sync": false},
    {"port": "tx_rst_n3", "active": "low", "sync": false},
    {"port": "tx_rst_n4", "active": "low", "sync": false},
    {"port": "tx_rst_n5", "active": "low", "sync": false},
    {"port": "tx_rst_n6", "active": "low", "sync": false},
    {"port": "tx_rst_n7", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lajes_fgd_tb",
    "files": ["tb/fgd_tb_pkg.sv", "tb/lajes_fgd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/model_n8_inst0.hex", "tests/cases/model_n8_inst7.hex"],
    "timescale": "1ns/1fs",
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
      "+test=model",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fgd_model.py",
  "macros": ["fakeregfile_128x64", "fgd_framer"],
  "platform": "asap7",
  "flow": {"config": "flow/lajes_fgd/config.mk", "sdc": ["constraints/lajes_fgd_func.sdc"]},
  "goal": {"figure": "bench_tx_gap_cycles_n8", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
