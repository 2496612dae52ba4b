{
  "top": "oce_part",
  "files": [
    "rtl/oce_pkg.sv",
    "rtl/oce_sync.sv",
    "rtl/oce_clock_gate.sv",
    "rtl/oce_bist_collar.sv",
    "rtl/oce_ram_64x64_1r1w.sv",
    "rtl/oce_input.sv",
    "rtl/oce_history.sv",
    "rtl/oce_branch_stats.sv",
    "rtl/oce_ls_accum.sv",
    "rtl/oce_divider.sv",
    "rtl/oce_epoch_merge.sv",
    "rtl/oce_fit_link.sv",
    "rtl/oce_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/oce_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oce_part.mk",
    "sdc": [
      "flow/sdc/oce_part_func.sdc"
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
