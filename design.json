{
  "top": "idu_top",
  "files": ["rtl/idu_clock_gate.sv", "rtl/idu_tile.sv", "rtl/idu_top.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "idu_tb", "files": ["tb/idu_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/idu_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/idu_top_func.sdc"]},
  "goal": {"figure": "bench_uops_per_kilocycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
