{
  "top": "fec_rx",
  "files": [
    "rtl/fec_gf_pkg.sv",
    "rtl/fec_ring_pkg.sv",
    "rtl/fec_aligner.sv",
    "rtl/fec_broadcast.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_decoder.sv",
    "rtl/fec_decoder_position.sv",
    "rtl/fec_deskew.sv",
    "rtl/fec_eb_read.sv",
    "rtl/fec_eb_write.sv",
    "rtl/fec_gf_inverter.sv",
    "rtl/fec_gf_multiplier.sv",
    "rtl/fec_lane.sv",
    "rtl/fec_lane_ring_node.sv",
    "rtl/fec_partial_syndrome.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_ring_station.sv",
    "build/fec_rx_eco/src/rtl/fec_rx.sv",
    "rtl/fec_rx_reset.sv",
    "rtl/fec_rx_stream.sv",
    "rtl/fec_slice.sv",
    "rtl/fec_snapshot.sv",
    "rtl/fec_sram_64x64.sv",
    "rtl/fec_sync2.sv",
    "rtl/fec_syndrome_sum.sv",
    "build/fec_rx_eco/src/rtl/fec_top_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane0_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane1_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane2_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane3_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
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
    "top": "fec_rx_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeregfile_64x64.sv",
      "build/fec_rx_eco/src/tb/fec_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=skew_fast",
      "+test=skew_slow",
      "+test=skew_over",
      "+test=relock",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=overrun",
      "+test=offsets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fec_rx_eco/src/model/fec_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
