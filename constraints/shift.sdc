# fulmar_rzf scan shift mode

set core_period 10000.0
set cfg_period 10000.0

# Hold scan_en high, so that every scan flop shifts from its scan input and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Channel-in and weight-out budgets outside the block, 40% of the period in shift
set chin_budget [expr {0.40 * $core_period}]
set wout_budget [expr {0.40 * $core_period}]

source constraints/common.sdc
