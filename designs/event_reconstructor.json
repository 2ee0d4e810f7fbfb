{
  "top": "event_reconstructor",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/memory/image_bank/image_bank.sv",
    "rtl/memory/queue_store/queue_store.sv",
    "rtl/memory/event_fifo/event_fifo.sv",
    "rtl/memory/trade_buffer/trade_buffer.sv",
    "rtl/partition/image_stage.sv",
    "rtl/partition/rank_align.sv",
    "rtl/partition/delta_classifier.sv",
    "rtl/partition/entry_priority_encoder.sv",
    "rtl/partition/print_slots.sv",
    "rtl/partition/record_queue.sv",
    "rtl/partition/record_attribution.sv",
    "rtl/partition/trade_attribution.sv",
    "rtl/partition/queue_update.sv",
    "rtl/partition/event_packer.sv",
    "rtl/partition/book_partition.sv",
    "rtl/common/bit_synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/image_steer.sv",
    "rtl/top/trade_steer.sv",
    "rtl/top/event_merge.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/register_file.sv",
    "rtl/top/register_ring.sv",
    "rtl/top/event_reconstructor.sv"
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
      "rtl/memory/image_bank/fakeram7_128x64.sv",
      "rtl/memory/queue_store/fakeram7_64x256.sv",
      "rtl/memory/event_fifo/fakeregfile_128x64.sv",
      "rtl/memory/trade_buffer/fakeregfile_64x64.sv",
      "model/reconstructor_model_pkg.sv",
      "tests/cases/hand_cases_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/event_reconstructor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst+merge_rotation",
      "+test=latency+every_full_side+kept_record_age",
      "+test=same_key+record_life+record_order+same_key_pairs+held_record_reads",
      "+test=trades+print_behind_image+full_side_records+older_entries+other_side_image",
      "+test=backpressure+prints_between_images+two_prints_between_images+print_bursts",
      "+test=registers",
      "+test=core_reset+ring_read_core_reset+reset_held_records",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring_reset_sweep+core_reset_sweep",
      "+test=discard_mix+discard_full_side+discard_registers+discard_core_reset+discard_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reconstructor_model_pkg.sv",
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
