{
  "top": "fetlar_qfp",
  "files": [
    "rtl/fetlar_qfp.sv",
    "rtl/qfp_boundary_resolver.sv",
    "rtl/qfp_clock_gate.sv",
    "rtl/qfp_config_sync.sv",
    "rtl/qfp_counters.sv",
    "rtl/qfp_dispatcher.sv",
    "rtl/qfp_extract_slot.sv",
    "rtl/qfp_input.sv",
    "rtl/qfp_lookahead.sv",
    "rtl/qfp_payload_realigner.sv",
    "rtl/qfp_position_decoder.sv",
    "rtl/qfp_queue_entry.sv",
    "rtl/qfp_queue_payload.sv",
    "rtl/qfp_reset_sync.sv",
    "rtl/qfp_ring_node.sv",
    "rtl/qfp_sram_256x128.sv",
    "rtl/qfp_sram_256x32.sv",
    "rtl/qfp_sram_256x64.sv",
    "rtl/qfp_sram_64x256.sv",
    "rtl/qfp_sync.sv",
    "rtl/qfp_tx_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fetlar_qfp_tb",
    "files": [
      "tb/qfp_reference_model.sv",
      "tb/qfp_packet_builder.sv",
      "tb/fetlar_qfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=padding",
      "+test=exceptions",
      "+test=errors",
      "+test=reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qfp_reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 9000",
      "RFC 9221"
    ]
  }
}