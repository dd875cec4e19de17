# fulmar_rzf settings of the stages after placement

# Hold margin at the fast corner from the clock tree on. Sign-off reads the
# same flat design, so a few ps of margin cover the step from estimated to
# extracted wires.
export HOLD_SLACK_MARGIN = 8
