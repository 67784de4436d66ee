{
  "top": "rcn_slice",
  "files": [
    "build/eco/src/rtl/common/rcn_pkg.sv",
    "build/eco/src/rtl/common/rcn_bank.sv",
    "build/eco/src/rtl/common/rcn_clock_gate.sv",
    "build/eco/src/rtl/common/rcn_lane_alu.sv",
    "build/eco/src/rtl/common/rcn_sync.sv",
    "build/eco/src/rtl/common/rcn_tag_ram.sv",
    "build/eco/src/rtl/macros/fakeram7_64x256.sv",
    "build/eco/src/rtl/macros/fakeregfile_64x64.sv",
    "build/eco/src/rtl/slice/rcn_allocator.sv",
    "build/eco/src/rtl/slice/rcn_fence.sv",
    "build/eco/src/rtl/slice/rcn_flush_queue.sv",
    "build/eco/src/rtl/slice/rcn_port_match.sv",
    "build/eco/src/rtl/slice/rcn_hot_table.sv",
    "build/eco/src/rtl/slice/rcn_ingress.sv",
    "build/eco/src/rtl/slice/rcn_slice.sv",
    "build/eco/src/rtl/slice/rcn_sweeper.sv",
    "build/eco/src/rtl/slice/rcn_tag_store.sv"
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
      "build/eco/src/rtl/top/rcn_egress_arbiter.sv",
      "build/eco/src/rtl/top/rcn_egress_merge.sv",
      "build/eco/src/rtl/top/rcn_egress_output.sv",
      "build/eco/src/rtl/top/rcn_fence_tracker.sv",
      "build/eco/src/rtl/top/rcn_registers.sv",
      "build/eco/src/rtl/top/rcn_reset_control.sv",
      "build/eco/src/rtl/top/rcn_top.sv",
      "build/eco/src/rtl/top/rcn_top_input.sv",
      "build/eco/src/tb/rcn_tb_pkg.sv",
      "build/eco/src/tb/rcn_top_tb.sv"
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
  "model": "build/eco/src/model/rcn_model.py",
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
