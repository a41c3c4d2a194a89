{
  "top": "wcp",
  "files": [
    "rtl/wcp_clock_gate.sv",
    "rtl/wcp_sync.sv",
    "rtl/wcp_reset_sync.sv",
    "rtl/wcp_regfile_64x64.sv",
    "rtl/wcp_ram_64x256.sv",
    "rtl/wcp_req_port.sv",
    "rtl/wcp_arbiter.sv",
    "rtl/wcp_cam.sv",
    "rtl/wcp_read_queue.sv",
    "rtl/wcp_tracker.sv",
    "rtl/wcp_lookup.sv",
    "rtl/wcp_line_buffer.sv",
    "rtl/wcp_drain.sv",
    "rtl/wcp_packer.sv",
    "rtl/wcp_flit_queue.sv",
    "rtl/wcp_link_tx.sv",
    "rtl/wcp_ahb_slave.sv",
    "rtl/wcp_cdc_bridge.sv",
    "rtl/wcp_regs.sv",
    "rtl/wcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcp_tb",
    "files": [
      "tb/wcp_ref.sv",
      "tb/wcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merges +seed=1",
      "+test=closes +seed=2",
      "+test=resources +seed=3",
      "+test=link_stress +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/wcp_ref.sv",
  "macros": [
    "fakeregfile_64x64",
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
    "figure": "bench_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
