{
  "top": "serpens_csi",
  "files": [
    "build/eco1/src/rtl/serpens_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/cdc_sync.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/sram_64x256.sv",
    "build/eco1/src/rtl/mac_lane.sv",
    "build/eco1/src/rtl/eigen_divider.sv",
    "build/eco1/src/rtl/eigen_normalizer.sv",
    "build/eco1/src/rtl/est_ingress.sv",
    "build/eco1/src/rtl/energy_acc.sv",
    "build/eco1/src/rtl/port_select.sv",
    "build/eco1/src/rtl/cov_engine.sv",
    "build/eco1/src/rtl/quantizer_lane.sv",
    "build/eco1/src/rtl/eigen_engine.sv",
    "build/eco1/src/rtl/quantizer.sv",
    "build/eco1/src/rtl/report_packer.sv",
    "build/eco1/src/rtl/csi_ctrl.sv",
    "build/eco1/src/rtl/apb_regs.sv",
    "build/eco1/src/rtl/serpens_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.73982,
      "target_ns": 0.73982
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
      "build/eco1/src/tb/serpens_csi_tb.sv"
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
