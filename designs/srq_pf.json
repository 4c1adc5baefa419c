{
  "top": "srq_pf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x32.sv",
    "rtl/map_ram.sv",
    "rtl/lane_frontend.sv",
    "rtl/bank_arbiter.sv",
    "rtl/ring_bank.sv",
    "rtl/crossbar.sv",
    "rtl/refill_engine.sv",
    "rtl/pf_mbist.sv",
    "rtl/srq_pf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srq_tb",
    "instance": "dut.u_pf",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/ram_128x64.sv",
      "rtl/index_defs.sv",
      "rtl/index_file.sv",
      "rtl/index_group.sv",
      "rtl/context_store.sv",
      "rtl/event_queue.sv",
      "rtl/ring_node.sv",
      "rtl/config_regs.sv",
      "rtl/power_ctrl.sv",
      "rtl/pf_clamp.sv",
      "rtl/ao_mbist.sv",
      "rtl/srq_top.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=spread",
      "+test=refill",
      "+test=latency",
      "+test=race",
      "+test=fasthost",
      "+test=events",
      "+test=sleep",
      "+test=resets",
      "+test=ring",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/srq_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srq_pf/setup.tcl",
    "sdc": [
      "constraints/srq_pf/func.sdc"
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
