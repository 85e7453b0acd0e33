`verilator_config
// the package holds sizes for every unit
lint_off -rule UNUSEDPARAM -file "*serpens_pkg.sv"
