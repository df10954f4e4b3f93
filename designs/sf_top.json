{
  "top": "sf_top",
  "files": [
    "rtl/common/sf_pkg.sv",
    "rtl/common/sf_clock_gate.sv",
    "rtl/common/sf_sync.sv",
    "rtl/common/sf_reset_sync.sv",
    "rtl/common/sf_sram_256x64.sv",
    "rtl/common/sf_sram_256x32.sv",
    "rtl/slice/sf_lookup.sv",
    "rtl/slice/sf_lru_parity.sv",
    "rtl/slice/sf_probe_table.sv",
    "rtl/slice/sf_queue.sv",
    "rtl/slice/sf_recall_queue.sv",
    "rtl/slice/sf_response.sv",
    "rtl/slice/sf_slice_ingress.sv",
    "rtl/slice/sf_table.sv",
    "rtl/slice/sf_tracker.sv",
    "rtl/slice/sf_slice.sv",
    "rtl/top/sf_bypass_queue.sv",
    "rtl/top/sf_credit_return.sv",
    "rtl/top/sf_distribute.sv",
    "rtl/top/sf_distribute_channel.sv",
    "rtl/top/sf_event_counter.sv",
    "rtl/top/sf_merge.sv",
    "rtl/top/sf_merge_channel.sv",
    "rtl/top/sf_port_north.sv",
    "rtl/top/sf_port_south.sv",
    "rtl/top/sf_regs.sv",
    "rtl/top/sf_ring_node.sv",
    "rtl/top/sf_station.sv",
    "rtl/top/sf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "w_ring_clk",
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
      "port": "w_ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "tb/sf_tb_fault_pkg.sv",
      "tb/sf_tb_pkg.sv",
      "tb/sf_ref_model.sv",
      "tb/sf_front_end.sv",
      "tb/sf_link_agent.sv",
      "tb/sf_ring_master.sv",
      "tb/sf_monitor.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency +then=fence",
      "+test=workload",
      "+test=same_slice",
      "+test=races",
      "+test=grant_order",
      "+test=exhaust",
      "+test=core_reset",
      "+test=ring_reset +then=fence_reset",
      "+test=ring",
      "+test=errors",
      "+test=lru",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "sf_slice",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sf_top_func.sdc"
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
