`verilator_config
// The testbench is kept as released: its unused variables are no fault of the design.
lint_off -rule UNUSEDSIGNAL -file "*tb/serpens_csi_tb.sv"
