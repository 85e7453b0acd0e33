rtl/mac_lane.sv
tests/unit/eigen/mac_lane_tb.sv
