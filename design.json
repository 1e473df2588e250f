{
  "top": "eqm",
  "files": [
    "rtl/eqm_sync.sv",
    "rtl/eqm_clock_gate.sv",
    "rtl/eqm_sram_bank.sv",
    "rtl/eqm_sram_desc.sv",
    "rtl/eqm_reset.sv",
    "rtl/eqm_min_node.sv",
    "rtl/eqm_sched.sv",
    "rtl/eqm_ingress.sv",
    "rtl/eqm_stamp.sv",
    "rtl/eqm_alloc.sv",
    "rtl/eqm_buffer.sv",
    "rtl/eqm_desc.sv",
    "rtl/eqm_flows.sv",
    "rtl/eqm_egress.sv",
    "rtl/eqm_apb.sv",
    "rtl/eqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "eqm_tb",
    "files": [
      "tb/eqm_model.sv",
      "tb/eqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=consecutive_wins",
      "+test=drops",
      "+test=queue_stall",
      "+test=clamp",
      "+test=backpressure",
      "+test=short_cells",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=wrap",
      "+test=late_credit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/eqm_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/eqm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_per_cell_time",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Output-Buffer ATM Packet Switching for Integrated-Services Communication Networks, sections on Virtual Clock and per-connection buffers",
      "Technical report on buffered Clos switches, chapter on output-queued switching"
    ]
  }
}
