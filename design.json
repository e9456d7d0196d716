{
  "top": "lookup_engine",
  "files": [
    "rtl/lookup_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/compare.sv",
    "rtl/completion.sv",
    "rtl/context_allocator.sv",
    "rtl/context_decoder.sv",
    "rtl/context_store.sv",
    "rtl/core_config.sv",
    "rtl/crc32c_data_term.sv",
    "rtl/crc64_step.sv",
    "rtl/intake.sv",
    "rtl/issue.sv",
    "rtl/item_buffer.sv",
    "rtl/lookup_engine.sv",
    "rtl/output_skid.sv",
    "rtl/priority_encoder.sv",
    "rtl/record_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/response_ingress.sv",
    "rtl/ring_node.sv",
    "rtl/round_robin_picker.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/verify.sv",
    "rtl/write_back_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "lookup_engine_tb",
    "files": [
      "tb/completion_checker.sv",
      "tb/host_driver.sv",
      "tb/issue_monitor.sv",
      "tb/latency_monitor.sv",
      "tb/lookup_engine_tb.sv",
      "tb/ring_driver.sv",
      "tb/transport_responder.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fingerprint_zero",
      "+test=claimed_resume",
      "+test=retry_zero",
      "+test=claimed_skip",
      "+test=claimed_miss",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=workload",
      "+test=fairness",
      "+test=record_queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lookup_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Tuple spaces in hardware for accelerated implicit routing (Baker and Tripp), section 3"
    ]
  }
}
