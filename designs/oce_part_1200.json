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
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "defines": {
    "OCE_GRADE_1200": "1"
  },
  "bench": {
    "top": "oce_tb",
    "files": [
      "rtl/oce_clock_mux.sv",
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
      "rtl/oce_top.sv",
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
    "instance": "dut.u_part_xi",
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
      "+test=forget_change",
      "+test=mbist_fault +oce_fault=u_part_xq.*u_history_ram.u_macro:17:5:1 +fault_macro=5",
      "+test=mbist_fault +oce_fault=u_part_xq.*g_lane[0].u_branch_stats.u_bank_ram.u_macro:46:37:0 +fault_macro=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oce_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oce_part_1200.mk",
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
