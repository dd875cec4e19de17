# fulmar_rzf flow constraints: the functional mode with scan_en left free
#
# The flow repairs with this file from the scan stitch on. It has the
# functional periods and budgets of the func mode, but no case analysis on
# scan_en, so that the shift paths from each flop's QN to the next SI are
# timed and get hold repair together with the functional paths. Sign-off
# times the modes func and shift from their own files.

set core_period 1017.2
set cfg_period 4069.0

set chin_budget 410.0
set wout_budget 510.0

source constraints/common.sdc

# Time scan_en against the shift clock only. The func mode holds it at 0 and
# it changes only between shift and capture at 100 MHz, so its 15,000 loads
# need not settle within one functional cycle.
set_max_delay 6000.0 -from [get_ports scan_en]
