# fulmar_rzf settings of the stages after placement

# Hold margins of the clock-tree and global-route stages: a fixed part at
# every endpoint, and a clock derate widened by HOLD_CLOCK_DERATE on each
# side, which grows with the clock path that launch and capture do not share
export HOLD_SLACK_MARGIN = 5
export HOLD_CLOCK_DERATE = 0.03

# Global route: layer RC scaled to the extraction and the margins that the
# scaled estimate needed on run route_b (runs/correlation.rst): hold 15 ps
# at SS and 13 ps at FF, setup 42 ps away from the rho_acc paths
export GRT_CAP_SCALE = 0.75
export GRT_RES_SCALE = 0.82
export GRT_HOLD_MARGIN = 8
export GRT_SETUP_MARGIN = 42

# Timing ECO on extracted wires: small margins, so that it touches few cells
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_MARGIN = 5
