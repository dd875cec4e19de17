# fulmar_rzf detailed routing and fill

read_db build/flow/9_global_route.odb
source flow/tech.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
file mkdir build/flow/reports

# Fill every gap in the rows before routing, so that the router sees the
# fill; the taps stay where they are
filler_placement [concat $::env(FILL_CELLS)]
check_placement -verbose
global_connect

# Route with the thread count pinned, so that runs repeat exactly
set_thread_count $::env(ROUTE_CORES)
detailed_route -output_drc build/flow/reports/route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file build/flow/reports/route_antennas.txt

report_design_area

write_db build/flow/10_route.odb
