{
  "top": "wmv",
  "files": [
    "build/lock/src/rtl/wmv.sv",
    "build/lock/src/rtl/wmv_crc_check.sv",
    "build/lock/src/rtl/wmv_fold_check.sv",
    "build/lock/src/rtl/wmv_freeze_control.sv",
    "build/lock/src/rtl/wmv_lane.sv",
    "build/lock/src/rtl/wmv_record_intake.sv",
    "build/lock/src/rtl/wmv_register_file.sv",
    "build/lock/src/rtl/wmv_register_port.sv",
    "build/lock/src/rtl/wmv_sampler.sv",
    "build/lock/src/rtl/wmv_sync.sv",
    "build/lock/src/rtl/wmv_tap_input.sv",
    "build/lock/src/rtl/ihp/wmv_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wmv_tb",
    "files": [
      "build/lock/src/model/wmv_model_pkg.sv",
      "build/lock/src/tb/wmv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=record_faults",
      "+test=pixel_faults",
      "+test=boundaries",
      "+test=review_cases",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=random",
      "+test=counts",
      "+test=write_order",
      "+test=lock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lock/src/model/wmv_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wmv_ihp_spares/setup.tcl",
    "sdc": [
      "constraints/wmv.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
