{
  "top": "sunflower_pca",
  "files": [
    "rtl/tile_schedule_pkg.sv",
    "rtl/center_stream.sv",
    "rtl/clock_gate.sv",
    "rtl/column_staging.sv",
    "rtl/direction_or.sv",
    "rtl/direction_port.sv",
    "rtl/drain_fifo.sv",
    "rtl/engine_sequencer.sv",
    "rtl/factor_bank.sv",
    "rtl/factor_drain.sv",
    "rtl/latency_monitor.sv",
    "rtl/pixel_input.sv",
    "rtl/projector.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rotation_tile.sv",
    "rtl/rotation_unit.sv",
    "rtl/schedule_control.sv",
    "rtl/score_fifo.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sunflower_pca.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_clear.sv",
    "rtl/tile_activity.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sunflower_pca_tb",
    "files": [
      "tb/sunflower_model.sv",
      "tb/sunflower_stimulus.sv",
      "tb/sunflower_pca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=quarter",
      "+test=idle",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=framing",
      "+test=data",
      "+test=dropped",
      "+test=dropped_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sunflower_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "rotation_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sunflower_pca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_interval_cycles",
    "claimed": 34
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
