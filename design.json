{
  "top": "argyle_ser",
  "files": [
    "rtl/argyle_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/buffer_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/carry_save_tree.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_fifo.sv",
    "rtl/deskew.sv",
    "rtl/line_buffer.sv",
    "rtl/framer.sv",
    "rtl/replay_buffer.sv",
    "rtl/tx_scheduler.sv",
    "rtl/rs_encoder.sv",
    "rtl/pam4_mapper.sv",
    "rtl/tap_engine.sv",
    "rtl/tx_fir.sv",
    "rtl/bc_rx.sv",
    "rtl/bc_fifo.sv",
    "rtl/link_ctrl.sv",
    "rtl/csr.sv",
    "rtl/stream_pipe.sv",
    "rtl/argyle_ser.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",  "period_ns": 1.000,  "target_ns": 1.000},
    {"port": "lane0_clk", "period_ns": 4.938,  "target_ns": 4.938},
    {"port": "lane1_clk", "period_ns": 4.938,  "target_ns": 4.938},
    {"port": "lane2_clk", "period_ns": 4.938,  "target_ns": 4.938},
    {"port": "lane3_clk", "period_ns": 4.938,  "target_ns": 4.938},
    {"port": "bc_clk",    "period_ns": 12.800, "target_ns": 12.800}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "bc_rst_n",    "active": "low", "sync": false}
  ],
  "bench": {
    "top": "argyle_ser_tb",
    "files": ["tb/argyle_model_pkg.sv", "tb/argyle_bench_pkg.sv", "tb/argyle_ser_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=skew",
      "+test=taps",
      "+test=read_lost",
      "+test=restart",
      "+test=lock_mid",
      "+test=window",
      "+test=collisions",
      "+test=errors",
      "+test=control_frames"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/argyle_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
