# fulmar_rzf clock trees

read_db build/flow/7_stitch.odb
set ::flow_corners {slow typ fast}
source flow/tech.tcl
source flow/hold.tcl
source flow/clock_trim.tcl
source flow/scan_order.tcl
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
buffer_clock_port core_clk BUFx24_ASAP7_75t_SL
buffer_clock_port cfg_clk BUFx12_ASAP7_75t_SL
global_connect
detailed_placement

# Size the clock gates up before the trees are built, so that the tree
# builder balances against their real delay. An ICGx1 gives the SRAM clock
# pins (227 ps limit) about 235 ps of slew at SS, and the lane and tree gates
# drive long nets to their trees' first buffers. The whole clock network is
# SLVT, which takes about 60 ps off the insertion at SS.
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  $inst swapMaster $gate_master
  incr sized
}
puts "cts: $sized clock gates sized to ICGx5 SLVT"
detailed_placement

# Place each register gate where its subtree starts, at the median of its
# sinks. Global placement left them near their enable logic, up to 110 um
# from their sinks (lane 0's at the die's north-west corner, its registers
# around the centre), and each gate's long output net then delayed its group,
# to which the tree builder delayed every other branch too: on signoff_c's
# stitched database the mean arrival at SS fell from 368.9 to 332.2 ps on
# placement estimates (run tree_k).
puts "cts: [place_gates_at_sinks] clock gates placed at their sinks"
detailed_placement

# Build the trees. The SRAMs' clock pins hang on the register tree behind
# their own clock gates, which are sinks like any flop. Wire RC is that of M5,
# where the tree's trunks are routed.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 -balance_levels -repair_clock_nets -dont_use_dummy_load
global_connect

# Give every sink that hangs on a trunk net a buffer of its own. The tree
# builder can leave a register on a trunk between leaf buffers, and one such
# synchronizer saw 67 ps of clock slew at TT behind 34 fF of trunk wire.
set clock_buffer_master [$db findMaster BUFx4_ASAP7_75t_SL]
set trunk_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    if {[$master isBlock] || [$master isSequential]} {
      lappend sinks $iterm
    } else {
      incr buffers
    }
  }
  if {$buffers == 0} continue
  foreach iterm $sinks {
    set buffer [odb::dbInst_create $block $clock_buffer_master "clkbuf_trunk_sink_$trunk_sinks"]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "clknet_trunk_sink_$trunk_sinks"]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    incr trunk_sinks
  }
}
puts "cts: $trunk_sinks sinks on trunk nets got a buffer of their own"

# Leaf buffers in LVT: the leaves are most of the clock network's internal
# power, and the SLVT trunk keeps most of its speed. On the tree of run
# tree_k this took the clock network's power at TT from 12.5 to 11.5 mW
# (default activity) for 6.4 ps more mean arrival at SS (run tree_l).
set leaf_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(\d+f?)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { set leaf 0 }
  }
  if {!$leaf} continue
  $inst swapMaster [$db findMaster BUFx${size}_ASAP7_75t_L]
  incr leaf_buffers
}
puts "cts: $leaf_buffers leaf buffers swapped to LVT"
global_connect
detailed_placement

# Time against the built tree, with the port budgets counted from the new
# mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
file mkdir build/flow/reports
report_corner_slack "cts: tree built"

# Clock each SRAM earlier by moving its gate's clock pin up the tree.
# The tree builder balances an SRAM gate like a register, so the macro was
# clocked a gate delay after its registers and its inputs needed about 50 ps
# of hold delay each. Its input setup and output hold have hundreds of ps to
# spare.
set sram_hold_target 30.0
set sram_output_hold_floor 60.0
set sram_setup_floor 150.0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set sram ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set sram [$iterm getInst] }
  }
  if {$sram eq ""} continue
  set buffers [clock_buffers_above [[$gate findITerm CLK] getNet]]
  set count 0
  set gains {slow 0.0 typ 0.0 fast 0.0}
  while {$count < [llength $buffers]} {
    set short 0
    set next {}
    set fits 1
    foreach corner $::flow_corners {
      dict set next $corner [expr {[dict get $gains $corner] + [clock_cell_delay [lindex $buffers $count] $corner]}]
      if {[dict get $gains $corner] < $sram_hold_target - [instance_slack $sram min input $corner]} { set short 1 }
      if {[dict get $next $corner] > [instance_slack $sram min output $corner] - $sram_output_hold_floor} { set fits 0 }
    }
    if {[dict get $next slow] > [instance_slack $sram max input slow] - $sram_setup_floor} { set fits 0 }
    if {!$short || !$fits} break
    set gains $next
    incr count
  }
  hop_clock_pin [$gate findITerm CLK] $count
  puts [format "cts: %s clocked %.1f ps earlier at SS, %.1f at FF, %d of %d clock buffers passed" \
    [$sram getName] [dict get $gains slow] [dict get $gains fast] $count [llength $buffers]]
}
estimate_parasitics -placement

# Move the clock pins of gates whose groups the tree builder clocked late up
# the tree, toward the mean
lassign [gate_group_means] clock_mean group_means
dict for {gate group_mean} $group_means {
  set net [[$gate findITerm CLK] getNet]
  set buffers [clock_buffers_above $net]
  set count 0
  set gain 0.0
  while {$count < [llength $buffers]} {
    set next [expr {$gain + [clock_cell_delay [lindex $buffers $count] slow]}]
    if {$group_mean - $next < $clock_mean - 5.0} break
    set gain $next
    incr count
  }
  if {$count == 0} continue
  hop_clock_pin [$gate findITerm CLK] $count
  puts [format "cts: %s group at %.1f ps against a mean of %.1f ps at SS, clocked %.1f ps earlier, %d of %d clock buffers passed" \
    [$gate getName] $group_mean $clock_mean $gain $count [llength $buffers]]
}
estimate_parasitics -placement

# Move the leaf groups that the tree builder left furthest from the mean
# toward it: late leaves up past clock buffers, early ones behind delay
# buffers (run tree_k: skew at SS from 81.5 to 60.9 ps on placement estimates)
trim_leaf_groups 30.0 25.0 [$db findMaster BUFx4_ASAP7_75t_SL]
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -corner slow > build/flow/reports/cts_skew_slow.txt
report_clock_skew -hold -corner fast > build/flow/reports/cts_skew_fast.txt
foreach corner $::flow_corners {
  puts [format "cts: core_clk mean arrival %.1f ps at %s" [mean_clock_arrival core_clk $corner] $corner]
}

# Order the scan chains along the trees, so that neighbours in a chain share
# a leaf buffer and their shift paths need no hold delay
restitch_chains build/flow/scan_chains.json
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_connect

# Put wout_ready's short paths behind a buffer of their own, so that their
# hold delay stays off the net that feeds the skid buffer's enables
set port_buffer_net ""
foreach iterm [[[$block findBTerm wout_ready] getNet] getITerms] {
  if {[$iterm isInputSignal]} { set port_buffer_net [[[$iterm getInst] findITerm Y] getNet] }
}
set short_loads {}
foreach iterm [$port_buffer_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} { lappend short_loads $iterm; continue }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set registers 1
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} { set registers 0 }
  }
  if {$registers} { lappend short_loads $iterm }
}
set branch [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] wout_ready_short_paths]
set branch_net [odb::dbNet_create $block wout_ready_short_paths_net]
lassign [[lindex $short_loads 0] getAvgXY] found x y
$branch setLocation $x $y
$branch setPlacementStatus PLACED
[$branch findITerm A] connect $port_buffer_net
[$branch findITerm Y] connect $branch_net
foreach iterm $short_loads {
  $iterm disconnect
  $iterm connect $branch_net
}
puts "cts: [llength $short_loads] short wout_ready paths moved behind their own buffer"
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_min_period
report_corner_slack "cts: before repair"

# Repair setup with the sign-off's derates
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Repair hold with the clock derates widened, first by delay at the scan and
# SRAM pins, then in general
hold_clock_derate $::env(HOLD_CLOCK_DERATE)
set hold_margin $::env(HOLD_SLACK_MARGIN)
add_pin_delays $hold_margin cts
detailed_placement
global_connect
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
hold_clock_derate 0.0

# Size up the buffers that fan wout_ready out to the skid buffer's enables.
# Repair left a BUFx2 on 40 enables (95 ps at SS in signoff_c), and setup
# repair does not reach a net behind the port's hold delay.
set strong [$db findMaster BUFx8_ASAP7_75t_L]
set nets [list [[$block findBTerm wout_ready] getNet]]
set sized 0
for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend next [$output getNet]
      set loads 0
      foreach load [[$output getNet] getITerms] { if {[$load isInputSignal]} { incr loads } }
      if {$loads >= 16 && [regexp {^BUFx[2-5]_} [[$inst getMaster] getName]]} {
        $inst swapMaster $strong
        incr sized
      }
    }
  }
  set nets [lsort -unique $next]
}
puts "cts: $sized buffers on wout_ready's fanout sized to BUFx8"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > build/flow/reports/cts_worst_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > build/flow/reports/cts_worst_hold.txt
report_design_area
report_corner_slack "cts: after repair"

write_db build/flow/8_cts.odb
