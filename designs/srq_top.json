{
  "top": "srq_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "srq_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=distinct", "+test=spread", "+test=refill",
      "+test=latency", "+test=race", "+test=fasthost", "+test=events",
      "+test=sleep", "+test=resets", "+test=ring", "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/srq_ref_model.sv",
  "macros": ["srq_pf", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/srq_top/setup.tcl", "sdc": ["constraints/srq_top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
