# fulmar_rzf settings of the stages after placement

# Detailed routing gets its own pinned thread count
export ROUTE_CORES = 12

# Filler and decap cells of the flop Vt, smallest last
export FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# GDS: the cells of both Vt flavours in use; the SRAMs have no layout
export GDS_CELL_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                        $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Hold margin at the fast corner from the clock tree on. Sign-off reads the
# same flat design, so a few ps of margin cover the step from estimated to
# extracted wires.
export HOLD_SLACK_MARGIN = 8
