{
  "top": "tdr_lane",
  "files": [
    "rtl/tdr_pkg.sv",
    "rtl/tdr_clock_gate.sv",
    "rtl/tdr_correlator.sv",
    "rtl/tdr_elastic_buffer.sv",
    "rtl/tdr_lag_select.sv",
    "rtl/tdr_lag_unit.sv",
    "rtl/tdr_lane.sv",
    "rtl/tdr_reset_sync.sv",
    "rtl/tdr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "sigtuna_tdr_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/sigtuna_tdr.sv",
      "rtl/tdr_acc_lane.sv",
      "rtl/tdr_deconv.sv",
      "rtl/tdr_deskew.sv",
      "rtl/tdr_divider.sv",
      "rtl/tdr_profile_acc.sv",
      "rtl/tdr_ring.sv",
      "rtl/tdr_ring_core.sv",
      "rtl/tdr_seed_fifo.sv",
      "rtl/tdr_sram_256x64.sv",
      "rtl/tdr_sweep.sv",
      "rtl/tdr_toggle_rx.sv",
      "rtl/tdr_xbar.sv",
      "model/fakeram_256x64.sv",
      "model/tdr_model_pkg.sv",
      "tb/tdr_channel_pkg.sv",
      "tb/tdr_tb_if.sv",
      "tb/tdr_bench_pkg.sv",
      "tb/sigtuna_tdr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=one_word",
      "+test=lags",
      "+test=repeat",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stall",
      "+test=reflect",
      "+test=markers",
      "+test=pause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdr_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tdr_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_words",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
