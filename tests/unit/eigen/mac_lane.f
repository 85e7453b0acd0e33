rtl/clock_gate.sv
rtl/mac_lane.sv
sim/models/ICGx2_ASAP7_75t_L.v
tests/unit/eigen/mac_lane_tb.sv
