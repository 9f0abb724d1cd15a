{
  "top": "sigtuna_tdr",
  "files": [
    "rtl/tdr_pkg.sv",
    "rtl/sigtuna_tdr.sv",
    "rtl/tdr_acc_lane.sv",
    "rtl/tdr_clock_gate.sv",
    "rtl/tdr_correlator.sv",
    "rtl/tdr_deconv.sv",
    "rtl/tdr_deskew.sv",
    "rtl/tdr_divider.sv",
    "rtl/tdr_elastic_buffer.sv",
    "rtl/tdr_lag_select.sv",
    "rtl/tdr_lag_unit.sv",
    "rtl/tdr_lane.sv",
    "rtl/tdr_profile_acc.sv",
    "rtl/tdr_reset_sync.sv",
    "rtl/tdr_ring.sv",
    "rtl/tdr_ring_core.sv",
    "rtl/tdr_seed_fifo.sv",
    "rtl/tdr_sram_256x64.sv",
    "rtl/tdr_sweep.sv",
    "rtl/tdr_sync.sv",
    "rtl/tdr_toggle_rx.sv",
    "rtl/tdr_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sigtuna_tdr_tb",
    "files": [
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
      "+test=lags +abort=edges",
      "+test=repeat",
      "+test=lane_reset",
      "+test=core_reset +abort=core_reset",
      "+test=ring_reset +abort=ring_reset",
      "+test=stall",
      "+test=reflect",
      "+test=markers",
      "+test=pause +abort=states"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "tdr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sigtuna_tdr_func.sdc"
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
