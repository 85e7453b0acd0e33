{
  "top": "serpens_csi",
  "files": [
    "rtl/serpens_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/mac_lane.sv",
    "rtl/eigen_divider.sv",
    "rtl/eigen_normalizer.sv",
    "rtl/est_ingress.sv",
    "rtl/energy_acc.sv",
    "rtl/port_select.sv",
    "rtl/cov_engine.sv",
    "rtl/quantizer_lane.sv",
    "rtl/eigen_engine.sv",
    "rtl/quantizer.sv",
    "rtl/report_packer.sv",
    "rtl/csi_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/serpens_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "serpens_csi_tb",
    "files": [
      "tb/serpens_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases_config",
      "+test=cases_corner",
      "+test=backpressure",
      "+test=config",
      "+test=carrier_switch",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=reset_offsets",
      "+test=cfg_copy",
      "+test=status_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/serpens_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "report_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
