{
  "top": "niwot_agc",
  "files": [
    "rtl/niwot_pkg.sv",
    "rtl/wrap/clock_gate.sv",
    "rtl/wrap/clock_mux.sv",
    "rtl/wrap/reset_sync.sv",
    "rtl/wrap/sram_1p_256x16.sv",
    "rtl/wrap/sram_2p_256x16.sv",
    "rtl/wrap/sram_2p_256x32.sv",
    "rtl/wrap/sync_cell.sv",
    "rtl/port/agc_port.sv",
    "rtl/port/beam_feedthrough.sv",
    "rtl/port/elastic_buffer.sv",
    "rtl/port/gain_multiply.sv",
    "rtl/port/lane_capture.sv",
    "rtl/port/marker_deskew.sv",
    "rtl/port/memory_port.sv",
    "rtl/port/power_estimator.sv",
    "rtl/top/agc_engine.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/beam_switch.sv",
    "rtl/top/csr_block.sv",
    "rtl/top/histogram.sv",
    "rtl/top/lockstep_ctrl.sv",
    "rtl/top/mem_arbiter.sv",
    "rtl/top/niwot_agc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.284,
      "target_ns": 14.284
    },
    {
      "port": "rx_clk_0",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_1",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_2",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_3",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_4",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_5",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_6",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_7",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_8",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_9",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_10",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_11",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_12",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_13",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_14",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "rx_clk_15",
      "period_ns": 7.998,
      "target_ns": 7.998
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_15",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "niwot_agc_tb",
    "files": [
      "tb/niwot_agc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=lane_reset",
      "+test=core_reset_repeat +seed=1",
      "+test=core_reset_repeat +seed=2 +ppm=200",
      "+test=reset_repeat +seed=3 +ppm=200",
      "+test=overflow",
      "+test=axi",
      "+test=agc_host",
      "+test=holdoff",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/niwot_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "agc_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/niwot_agc.tcl",
    "sdc": [
      "constraints/niwot_agc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
