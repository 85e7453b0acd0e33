rtl/eigen_normalizer.sv
tests/unit/eigen/normalizer_tb.sv
