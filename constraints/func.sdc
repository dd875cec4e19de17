# fulmar_rzf functional mode

set core_period 1017.2
set cfg_period 4069.0

# Hold scan_en low, so that every scan flop takes its functional input and
# every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Channel-in and weight-out budgets outside the block
set chin_budget 410.0
set wout_budget 510.0

source constraints/common.sdc
