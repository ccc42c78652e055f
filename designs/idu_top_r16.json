{
  "top": "idu_top",
  "files": ["build/r16/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "idu_tb",
            "files": ["build/r16/src/model/idu_model.sv", "build/r16/src/tb/idu_asm.sv", "build/r16/src/tb/idu_stim.sv", "build/r16/src/tb/idu_tb.sv", "build/r16/src/tb/idu_tb_registers.svh"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=latency", "+test=nocrack",
                         "+test=decode +seed=11", "+test=fusion +seed=12", "+test=crack +seed=13",
                         "+test=stall +seed=14", "+test=config +seed=15",
                         "+test=reset_core +seed=16", "+test=reset_apb +seed=17",
                         "+test=reset_both +seed=18", "+test=random +seed=19"]},
  "spec": "doc/specification.rst",
  "model": "build/r16/src/model/idu_model.sv",
  "macros": ["idu_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/idu_top_func.sdc"]},
  "goal": {"figure": "bench_uops_per_kilocycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
