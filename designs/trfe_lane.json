{
  "top": "trfe_lane",
  "files": [
    "rtl/trfe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_csa_stage.sv",
    "rtl/lane_csa_tree.sv",
    "rtl/sram_sp_32x46.sv",
    "rtl/sram_tp_32x46.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_fse.sv",
    "rtl/lane_ring.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_lms.sv",
    "rtl/trfe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trfe_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/adc_capture.sv",
      "rtl/apb_if.sv",
      "rtl/trfe_regs.sv",
      "rtl/loop_compact.sv",
      "rtl/loop_slicer.sv",
      "rtl/loop_ped.sv",
      "rtl/loop_filter.sv",
      "rtl/loop_nco.sv",
      "rtl/lms_update.sv",
      "rtl/det_out.sv",
      "rtl/trfe.sv",
      "tb/trfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=extremes",
      "+test=lms",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=bank",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trfe_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trfe_lane.tcl",
    "sdc": [
      "constraints/trfe_lane.func.sdc"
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
