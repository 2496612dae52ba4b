{
  "top": "oce_top",
  "files": ["rtl/oce_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "oce_tb", "files": ["tb/oce_tb.sv"], "inc": ["tb"], "data": ["tb/vectors"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/oce_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/oce_top.mk", "sdc": ["flow/sdc/oce_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
