rtl/clock_gate.sv
rtl/eigen_normalizer.sv
sim/models/ICGx2_ASAP7_75t_L.v
tests/unit/eigen/normalizer_tb.sv
