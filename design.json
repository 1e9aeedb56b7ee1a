{
  "top": "khadi_qm",
  "files": [
    "rtl/qm_sync.v",
    "rtl/qm_reset_sync.v",
    "rtl/qm_clock_gate.v",
    "rtl/qm_sram_256x128.v",
    "rtl/qm_sram_256x32.v",
    "rtl/qm_ring_node.v",
    "rtl/qm_flow_select.v",
    "rtl/qm_regs.v",
    "rtl/qm_free_list.v",
    "rtl/qm_cell_buffer.v",
    "rtl/qm_credit.v",
    "rtl/qm_queue.v",
    "rtl/qm_scheduler.v",
    "rtl/qm_ingress.v",
    "rtl/qm_egress.v",
    "rtl/khadi_qm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "khadi_qm_tb",
    "files": [
      "model/qm_reference.sv",
      "tb/khadi_qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mac_random",
      "+test=mac_stall",
      "+test=parked",
      "+test=limits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=core_abort",
      "+test=drain",
      "+test=drops",
      "+test=pending"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qm_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/khadi_qm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Katevenis, Fast Switching and Fair Control of Congested Flow in Broadband Networks"
    ]
  }
}
