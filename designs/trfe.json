{
  "top": "trfe",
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
    "rtl/trfe_lane.sv",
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
    "rtl/trfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trfe_tb",
    "files": [
      "tb/trfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    "fakeregfile_32x46",
    "trfe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trfe.tcl",
    "sdc": [
      "constraints/trfe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
