{
  "top": "oce_top",
  "files": [
    "rtl/oce_pkg.sv",
    "rtl/oce_sync.sv",
    "rtl/oce_clock_gate.sv",
    "rtl/oce_clock_mux.sv",
    "rtl/oce_bist_collar.sv",
    "rtl/oce_ram_256x64_1p.sv",
    "rtl/oce_mbist.sv",
    "rtl/oce_revision_cell.sv",
    "rtl/oce_tap_controller.sv",
    "rtl/oce_tap.sv",
    "rtl/oce_solver_reciprocal.sv",
    "rtl/oce_solver_datapath.sv",
    "rtl/oce_solver.sv",
    "rtl/oce_epoch_timer.sv",
    "rtl/oce_link_stage.sv",
    "rtl/oce_fit_receiver.sv",
    "rtl/oce_fit_sender.sv",
    "rtl/oce_fit_control.sv",
    "rtl/oce_ref_store.sv",
    "rtl/oce_tap_history.sv",
    "rtl/oce_reg_front.sv",
    "rtl/oce_registers.sv",
    "rtl/oce_reg_port.sv",
    "rtl/oce_ram_64x64_1r1w.sv",
    "rtl/oce_input.sv",
    "rtl/oce_history.sv",
    "rtl/oce_branch_stats.sv",
    "rtl/oce_ls_accum.sv",
    "rtl/oce_divider.sv",
    "rtl/oce_epoch_merge.sv",
    "rtl/oce_fit_link.sv",
    "rtl/oce_part.sv",
    "rtl/oce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "OCE_GRADE_1200": "1"
  },
  "bench": {
    "top": "oce_tb",
    "files": [
      "tb/oce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "defines": {
      "OCE_IDCODE_VERSION": "9"
    },
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=resets",
      "+test=registers",
      "+test=acquire",
      "+test=rollback_r1",
      "+test=forget",
      "+test=sparse",
      "+test=tap",
      "+test=forget_change",
      "+test=mbist_traffic +oce_fault=u_ref_store.u_ram.u_macro:200:17:1 +fault_macro=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oce_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "oce_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oce_top_1200.mk",
    "sdc": [
      "flow/sdc/oce_top_func.sdc"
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
