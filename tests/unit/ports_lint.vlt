`verilator_config
// The package also holds the constants of the other units.
lint_off -rule UNUSEDPARAM -file "*rzf_pkg.sv"
