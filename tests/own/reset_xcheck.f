rtl/serpens_pkg.sv
rtl/cdc_sync.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/mac_lane.sv
rtl/est_ingress.sv
rtl/energy_acc.sv
rtl/port_select.sv
rtl/cov_engine.sv
rtl/eigen_divider.sv
rtl/eigen_normalizer.sv
rtl/eigen_engine.sv
rtl/quantizer_lane.sv
rtl/quantizer.sv
rtl/report_packer.sv
rtl/csi_ctrl.sv
rtl/apb_regs.sv
rtl/serpens_csi.sv
sim/models/ICGx2_ASAP7_75t_L.v
sim/models/fakeram_256x128.v
sim/models/fakeram7_64x256.v
tests/own/reset_xcheck_tb.sv
