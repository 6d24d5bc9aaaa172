{
  "top": "lyonnesse_deq",
  "files": ["rtl/deq_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_fast", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_slow", "period_ns": 2.0345, "target_ns": 2.0345},
    {"port": "clk_up", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "clk_dn", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_up_n", "active": "low", "sync": false},
    {"port": "rst_dn_n", "active": "low", "sync": false},
    {"port": "rst_ahb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lyonnesse_deq_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/deq_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/lyonnesse_deq_func_fast.sdc"]},
  "goal": {"figure": "bench_cycles_per_tone", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
