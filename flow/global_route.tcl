# fulmar_rzf global routing and repair on its parasitics

read_db build/flow/8_cts.odb
set ::flow_corners {slow typ fast}
source flow/tech.tcl
source flow/hold.tcl
set ::clock_tree_built 1

# Scale the platform's layer RC of M2 to M7 to the extraction. On run
# route_b the estimate from these routes had 1.35 times the extracted
# capacitance and 1.22 times the resistance on the clock wires, which made
# hold at SS 28 ps better than it was once extracted.
set scaled {}
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$::env(GRT_RES_SCALE) * $resistance}] \
      -capacitance [expr {$::env(GRT_CAP_SCALE) * $capacitance}]
    lappend scaled $layer
  }
}
close $rc_file
if {[llength $scaled] != 6} { error "global_route: scaled the RC of $scaled, not of M2 to M7" }
read_sdc constraints/flow.sdc

# Route on M2 to M7, the clock on M4 and above
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
file mkdir build/flow/reports

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file build/flow/reports/congestion_first.rpt
estimate_parasitics -global_routing
report_corner_slack "global_route: first route"

# Repair slew and capacitance on the routed wires
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair_design.rpt

# Repair setup, then hold at all three corners, with the margins that cover
# the step from these estimates to extracted wires. Hold is repaired with
# the clock derates widened, as in the clock-tree stage.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
hold_clock_derate $::env(HOLD_CLOCK_DERATE)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
hold_clock_derate 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

# The kit's LEFs carry no antenna rules and the library has no diode, so
# check_antennas can only confirm that nothing is flagged
check_antennas -report_file build/flow/reports/grt_antennas.txt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > build/flow/reports/grt_worst_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > build/flow/reports/grt_worst_hold.txt
report_design_area
report_corner_slack "global_route: after repair"

write_db build/flow/9_global_route.odb
