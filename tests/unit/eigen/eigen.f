rtl/serpens_pkg.sv
rtl/clock_gate.sv
rtl/mac_lane.sv
rtl/eigen_normalizer.sv
rtl/eigen_divider.sv
rtl/eigen_engine.sv
sim/models/fakeram7_64x256.v
sim/models/ICGx2_ASAP7_75t_L.v
tests/unit/eigen/eigen_tb.sv
