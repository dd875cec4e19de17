# fulmar_rzf clock trees

read_db build/flow/7_stitch.odb
source flow/tech.tcl
read_sdc constraints/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]

# Drive each clock from a buffer just inside its pin on the north edge, so
# that the tree's root sits at the pins and every port has a buffer
proc buffer_clock_port {port master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${port}_root_buffer"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] [expr {[$core yMax] - 2 * $height}]
  $buffer setPlacementStatus PLACED
  set tree [odb::dbNet_create $block "${port}_tree"]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
}
buffer_clock_port core_clk BUFx24_ASAP7_75t_L
buffer_clock_port cfg_clk BUFx12_ASAP7_75t_L
global_connect
detailed_placement

# Size the clock gates up before the trees are built, so that the tree
# builder balances against their real delay. An ICGx1 gives the SRAM clock
# pins (227 ps limit) about 235 ps of slew at SS, and the lane and tree gates
# drive long nets to their trees' first buffers.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  $inst swapMaster $gate_master
  incr sized
}
puts "cts: $sized clock gates sized to ICGx5"
detailed_placement

# Build the trees. The SRAMs' clock pins hang on the register tree behind
# their own clock gates, which are sinks like any flop. Wire RC is that of M5,
# where the tree's trunks are routed.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 -balance_levels -repair_clock_nets -dont_use_dummy_load
global_connect
detailed_placement

# Time against the built tree, with the port budgets counted from the new
# mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
file mkdir build/flow/reports
report_clock_skew -setup -corner slow > build/flow/reports/cts_skew_slow.txt
report_clock_skew -hold -corner fast > build/flow/reports/cts_skew_fast.txt
report_clock_min_period
puts [format "cts: before repair WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Give each scan input that misses hold at the fast corner its own delay
# buffers first. Neighbouring flops of a chain often sit on different gated
# branches, and repair_timing would take hours over thousands of them.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set scan_inputs {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  if {![string match */SI [get_full_name $pin]]} continue
  set stages [expr {min(6, int(ceil(($hold_margin - [get_property $path slack]) / 12.0)))}]
  lappend scan_inputs [get_full_name $pin] $stages
}
set inserted 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach {name stages} $scan_inputs {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_hold_buffer_$inserted"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_hold_net_$inserted"]
    [$buffer findITerm Y] connect $net
    incr inserted
  }
  $iterm connect $net
}
puts "cts: [expr {[llength $scan_inputs] / 2}] scan inputs got $inserted delay buffers"
detailed_placement
global_connect
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > build/flow/reports/cts_worst_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > build/flow/reports/cts_worst_hold.txt
report_design_area
puts [format "cts: WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]

write_db build/flow/8_cts.odb
