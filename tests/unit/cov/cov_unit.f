../../../rtl/serpens_pkg.sv
../../../sim/models/ICGx2_ASAP7_75t_L.v
../../../rtl/clock_gate.sv
../../../sim/models/fakeram_256x128.v
../../../rtl/sram_256x128.sv
../../../rtl/mac_lane.sv
../../../rtl/est_ingress.sv
../../../rtl/energy_acc.sv
../../../rtl/port_select.sv
../../../rtl/cov_engine.sv
cov_unit_tb.sv
