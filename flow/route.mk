# fulmar_rzf settings of routing and the final views

# Detailed routing gets its own pinned thread count
export ROUTE_CORES = 12

# Filler and decap cells of both Vt flavours in use, since the filler must
# match the implant of its neighbours; largest first
export FILL_CELLS = $(foreach vt,L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS: the cells of both Vt flavours in use; the SRAMs have no layout
export GDS_CELL_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                        $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*
