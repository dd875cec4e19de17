# fulmar_rzf scan shift mode

set core_period 10000.0
set cfg_period 10000.0

# Channel-in and weight-out budgets outside the block, 40% of the period in shift
set chin_budget [expr {0.40 * $core_period}]
set wout_budget [expr {0.40 * $core_period}]

source constraints/common.sdc

# scan_en is timed here, not held: common.sdc gives it 40% of the period
# outside the block against core_clk, so its tree has the remaining 6 ns to
# settle at every SE pin of chains 0 to 6 and of the clock gates, for setup
# and for hold. Chain 7's flops are on cfg_clk, so scan_en gets the same
# budget against cfg_clk as well.
set_input_delay {*}$cfg_outside -max $cfg_budget -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
