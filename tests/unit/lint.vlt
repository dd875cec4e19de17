`verilator_config
// The package holds constants for every unit, so a single unit leaves some unused
lint_off -rule UNUSEDPARAM -file "*rzf_pkg.sv"
