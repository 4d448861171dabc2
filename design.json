{
  "top": "bluebell_rb",
  "files": [
    "rtl/bluebell_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/filter_sram.sv",
    "rtl/filter_bank.sv",
    "rtl/buffer_sram.sv",
    "rtl/ring_stop.sv",
    "rtl/inbound_buffer.sv",
    "rtl/outbound_staging.sv",
    "rtl/inject_queue.sv",
    "rtl/snoop_queue.sv",
    "rtl/cluster_entry.sv",
    "rtl/invalidation_entry.sv",
    "rtl/lookup_arbiter.sv",
    "rtl/tracker.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_regs.sv",
    "rtl/bluebell_rb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bluebell_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ring_segment.sv",
      "tb/port_monitor.sv",
      "tb/reference_model.sv",
      "tb/core_agent.sv",
      "tb/home_agent.sv",
      "tb/bench_env.sv",
      "tb/scenario_runner.sv",
      "tb/bluebell_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ring_reset",
      "+test=ahb_reset",
      "+test=registers,ahb_select",
      "+test=inject_order",
      "+test=full_filter",
      "+test=staging,staging_share,staging_lone,inbound_drain,inbound_drain_taken",
      "+test=case +case=r2_snoop_victim,r6_two_fills,ce_binv,snoop_fill,snoop_refused_fill,bank_burst",
      "+test=case +case=review2_snoop_open_read,review2_dirty_backinv,review2_writeback_order,review2_victim_snoop,review2_writeback_flits,snoop_replay_set,record_writeback_stall",
      "+test=full_caches",
      "+test=capacity"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
