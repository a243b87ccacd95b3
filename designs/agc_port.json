{
  "top": "agc_port",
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
    "rtl/port/power_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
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
    }
  ],
  "bench": {
    "top": "niwot_agc_tb",
    "files": [
      "rtl/top/agc_engine.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/beam_switch.sv",
      "rtl/top/csr_block.sv",
      "rtl/top/histogram.sv",
      "rtl/top/lockstep_ctrl.sv",
      "rtl/top/mem_arbiter.sv",
      "rtl/top/niwot_agc.sv",
      "tb/niwot_agc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_port0",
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
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/agc_port.tcl",
    "sdc": [
      "constraints/agc_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
