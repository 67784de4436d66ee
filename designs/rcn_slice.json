{
  "top": "rcn_slice",
  "files": [
    "rtl/common/rcn_pkg.sv",
    "rtl/common/rcn_bank.sv",
    "rtl/common/rcn_clock_gate.sv",
    "rtl/common/rcn_lane_alu.sv",
    "rtl/common/rcn_sync.sv",
    "rtl/common/rcn_tag_ram.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/slice/rcn_allocator.sv",
    "rtl/slice/rcn_fence.sv",
    "rtl/slice/rcn_flush_queue.sv",
    "rtl/slice/rcn_port_match.sv",
    "rtl/slice/rcn_hot_table.sv",
    "rtl/slice/rcn_ingress.sv",
    "rtl/slice/rcn_slice.sv",
    "rtl/slice/rcn_sweeper.sv",
    "rtl/slice/rcn_tag_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rcn_top_tb",
    "files": [
      "rtl/top/rcn_egress_arbiter.sv",
      "rtl/top/rcn_egress_merge.sv",
      "rtl/top/rcn_egress_output.sv",
      "rtl/top/rcn_fence_tracker.sv",
      "rtl/top/rcn_registers.sv",
      "rtl/top/rcn_reset_control.sv",
      "rtl/top/rcn_top.sv",
      "rtl/top/rcn_top_input.sv",
      "tb/rcn_tb_pkg.sv",
      "tb/rcn_top_tb.sv"
    ],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=evict",
      "+test=stream",
      "+test=conflict",
      "+test=sweep",
      "+test=timeout",
      "+test=fence",
      "+test=backpressure",
      "+test=merge",
      "+test=registers",
      "+test=resets",
      "+test=fence_interlock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rcn_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcn_slice/config.mk",
    "sdc": [
      "flow/rcn_slice/rcn_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
