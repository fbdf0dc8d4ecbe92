{
  "top": "msc_top",
  "files": [
    "rtl/msc_pkg.sv",
    "rtl/lib/msc_clock_gate.sv",
    "rtl/lib/msc_reset_sync.sv",
    "rtl/lib/msc_sync.sv",
    "rtl/mem/msc_line_ram.sv",
    "rtl/mem/msc_mbist_collar.sv",
    "rtl/mem/msc_sector_ram.sv",
    "rtl/mem/msc_tag_ram.sv",
    "rtl/slice/msc_far_builder.sv",
    "rtl/slice/msc_inflight_table.sv",
    "rtl/slice/msc_line_buffer.sv",
    "rtl/slice/msc_meta_pipeline.sv",
    "rtl/slice/msc_near_builder.sv",
    "rtl/slice/msc_request_queue.sv",
    "rtl/slice/msc_response_port.sv",
    "rtl/slice/msc_slice.sv",
    "rtl/top/msc_apb_registers.sv",
    "rtl/top/msc_event_counter.sv",
    "rtl/top/msc_far_arbiter.sv",
    "rtl/top/msc_far_merge.sv",
    "rtl/top/msc_far_relay.sv",
    "rtl/top/msc_host_port.sv",
    "rtl/top/msc_mbist_control.sv",
    "rtl/top/msc_mbist_sequencer.sv",
    "rtl/top/msc_reset_control.sv",
    "rtl/top/msc_response_merge.sv",
    "rtl/top/msc_response_network.sv",
    "rtl/top/msc_response_relay.sv",
    "rtl/top/msc_statistics.sv",
    "rtl/top/msc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msc_top_tb",
    "files": [
      "model/msc_ref_model.sv",
      "tb/msc_tb_pkg.sv",
      "tb/msc_apb_master.sv",
      "tb/msc_far_model.sv",
      "tb/msc_near_model.sv",
      "tb/msc_protocol_checker.sv",
      "tb/msc_top_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=collisions",
      "+test=far_error",
      "+test=disabled",
      "+test=mbist",
      "+test=mbist_fail +mbist_stuck=u_slice_5.,u_sector_way1 +mbist_expect=33",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msc_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "msc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/msc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}