{
  "top": "vlsu",
  "files": ["rtl/vlsu_sync.sv", "rtl/vlsu_clock_gate.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vlsu_tb",
    "files": ["tb/vlsu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vlsu_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vlsu/config.mk", "sdc": ["constraints/vlsu_func.sdc"]},
  "goal": {"figure": "bench_min_unit_stride_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
