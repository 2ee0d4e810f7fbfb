{
  "top": "event_reconstructor",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/memory/image_bank/image_bank.sv",
    "build/eco/src/rtl/memory/queue_store/queue_store.sv",
    "build/eco/src/rtl/memory/event_fifo/event_fifo.sv",
    "build/eco/src/rtl/memory/trade_buffer/trade_buffer.sv",
    "build/eco/src/rtl/partition/image_stage.sv",
    "build/eco/src/rtl/partition/rank_align.sv",
    "build/eco/src/rtl/partition/delta_classifier.sv",
    "build/eco/src/rtl/partition/entry_priority_encoder.sv",
    "build/eco/src/rtl/partition/print_slots.sv",
    "build/eco/src/rtl/partition/record_queue.sv",
    "build/eco/src/rtl/partition/record_attribution.sv",
    "build/eco/src/rtl/partition/trade_attribution.sv",
    "build/eco/src/rtl/partition/queue_update.sv",
    "build/eco/src/rtl/partition/event_packer.sv",
    "build/eco/src/rtl/partition/book_partition.sv",
    "build/eco/src/rtl/common/bit_synchronizer.sv",
    "build/eco/src/rtl/common/reset_synchronizer.sv",
    "build/eco/src/rtl/top/reset_control.sv",
    "build/eco/src/rtl/top/image_steer.sv",
    "build/eco/src/rtl/top/trade_steer.sv",
    "build/eco/src/rtl/top/event_merge.sv",
    "build/eco/src/rtl/top/ring_node.sv",
    "build/eco/src/rtl/top/register_file.sv",
    "build/eco/src/rtl/top/register_ring.sv",
    "build/eco/src/rtl/top/event_reconstructor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "event_reconstructor_tb",
    "files": [
      "build/eco/src/rtl/memory/image_bank/fakeram7_128x64.sv",
      "build/eco/src/rtl/memory/queue_store/fakeram7_64x256.sv",
      "build/eco/src/rtl/memory/event_fifo/fakeregfile_128x64.sv",
      "build/eco/src/rtl/memory/trade_buffer/fakeregfile_64x64.sv",
      "build/eco/src/model/reconstructor_model_pkg.sv",
      "build/eco/src/tests/cases/hand_cases_pkg.sv",
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/event_reconstructor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=same_key",
      "+test=trades",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring_reset_sweep+core_reset_sweep",
      "+test=discard_mix+discard_full_side+discard_registers+discard_core_reset+discard_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/reconstructor_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "book_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/event_reconstructor/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
