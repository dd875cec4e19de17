# fulmar_rzf SATURATION ECO on release 1.1's routed database

set start_db $::env(SAT_START_DB)
set out_dir $::env(SAT_DIR)
set start_dir [file dirname $start_db]
read_db $start_db
set ::flow_corners {slow typ fast}
source flow/tech.tcl
source flow/hold.tcl
source flow/saturation_procs.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
file mkdir $out_dir/reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scale the layer RC of M2 to M7 as the global-route stage does, so that
# the estimates of the new nets carry the same error as there
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$::env(GRT_RES_SCALE) * $resistance}] \
      -capacitance [expr {$::env(GRT_CAP_SCALE) * $capacitance}]
  }
}
close $rc_file

# Record release 1.1: its wires as DEF, for the count of nets routed
# again, and every cell's place and every signal net's pins
write_def $out_dir/start.def
set old_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_pins [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}
puts "saturation: release 1.1 has [dict size $old_cells] cells without fill and [dict size $old_pins] signal nets"

remove_fillers
global_route -start_incremental

# Read the new logic and its taps
package require json
set file [open $out_dir/eco_logic.json]
set logic [dict get [json::json2dict [read $file]] modules fulmar_rzf_saturation_eco]
close $file
set file [open $out_dir/taps.json]
set taps [json::json2dict [read $file]]
close $file
if {[dict get $taps module] ne "fulmar_rzf_saturation_eco"} { error "saturation: taps.json is for [dict get $taps module]" }

# Nets of the module's bits: tapped nets for inputs, new nets for the rest
set bit_nets [dict create]
set ports [dict get $logic ports]
foreach tap [dict get $taps inputs] {
  set bit [lindex [dict get $ports [dict get $tap port] bits] [dict get $tap bit]]
  set net [$block findNet [dict get $tap net]]
  if {$net eq "NULL"} { error "saturation: tapped net [dict get $tap net] is not in the database" }
  dict set bit_nets $bit $net
}
set clock_bits {}
foreach clock [dict get $taps clocks] {
  if {[dict get $clock clock] ne "core_clk"} { error "saturation: clock [dict get $clock clock] is not core_clk" }
  lappend clock_bits {*}[dict get $ports [dict get $clock port] bits]
}
dict for {port info} $ports {
  if {[dict get $info direction] ne "input"} continue
  foreach bit [dict get $info bits] {
    if {![dict exists $bit_nets $bit] && $bit ni $clock_bits} { error "saturation: input $port has a bit without a tap" }
  }
}
set new_nets {}
dict for {name info} [dict get $logic netnames] {
  foreach bit [dict get $info bits] {
    if {[dict exists $bit_nets $bit] || $bit in $clock_bits} continue
    set net_name [expr {[llength [dict get $info bits]] > 1 ? "saturation_eco_${name}_[lsearch [dict get $info bits] $bit]" : $name}]
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} { error "saturation: net $net_name exists already" }
    dict set bit_nets $bit $net
    lappend new_nets $net
  }
}

# Create the cells. A flop comes as DFFHQNx1 and becomes its scan twin,
# which has the same D, CLK and QN.
set new_cells {}
set new_flops {}
set kinds [dict create]
dict for {name cell} [dict get $logic cells] {
  set type [dict get $cell type]
  if {$type eq "DFFHQNx1_ASAP7_75t_L"} { set type SDFHx1_ASAP7_75t_L }
  set master [$db findMaster $type]
  if {$master eq "NULL"} { error "saturation: no master $type for $name" }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} { error "saturation: cell [db_name $name] exists already" }
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit in $clock_bits} continue
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
  if {[$master isSequential]} { lappend new_flops $inst }
  lappend new_cells $inst
  dict incr kinds $type
}

# A net that shares its name with a cell confuses the SPEF reader
foreach inst $new_cells {
  if {[$block findNet [$inst getName]] ne "NULL"} { error "saturation: net and cell [$inst getName] share a name" }
}
foreach net $new_nets {
  if {[$block findInst [$net getName]] ne "NULL"} { error "saturation: net and cell [$net getName] share a name" }
}

# Move each output's loads onto the new net
set moved_loads {}
foreach output [dict get $taps outputs] {
  set bit [lindex [dict get $ports [dict get $output port] bits] [dict get $output bit]]
  foreach load [dict get $output loads] {
    set inst [$block findInst [dict get $load instance]]
    if {$inst eq "NULL"} { error "saturation: load [dict get $load instance] is not in the database" }
    set iterm [$inst findITerm [dict get $load pin]]
    $iterm disconnect
    $iterm connect [dict get $bit_nets $bit]
    lappend moved_loads $iterm
  }
}
puts "saturation: [llength $new_cells] cells, [llength $new_flops] of them flops, [llength $new_nets] new nets,\
  [llength [dict get $taps inputs]] taps, [llength $moved_loads] loads moved"

# Place each new cell at the mean of the pins it connects to, the existing
# ones fixed and the new ones where the last sweep put them
set anchors [dict create]
foreach inst $new_cells {
  set points {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$other_inst in $new_cells} {
        lappend neighbours $other_inst
      } else {
        lappend points [inst_centre $other_inst]
      }
    }
  }
  dict set anchors $inst [list $points $neighbours]
}
set spot [dict create]
set core [$block getCoreArea]
foreach inst $new_cells {
  set points [lindex [dict get $anchors $inst] 0]
  if {[llength $points] == 0} { set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]] }
  set sx 0; set sy 0
  foreach point $points { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
  dict set spot $inst [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
for {set sweep 0} {$sweep < 30} {incr sweep} {
  foreach inst $new_cells {
    lassign [dict get $anchors $inst] points neighbours
    set all $points
    foreach other $neighbours { lappend all [dict get $spot $other] }
    if {[llength $all] == 0} continue
    set sx 0; set sy 0
    foreach point $all { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
    dict set spot $inst [list [expr {$sx / [llength $all]}] [expr {$sy / [llength $all]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $spot $inst] x y
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - $box))}] [expr {max([$core yMin], min($y, [$core yMax] - 300))}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone: every cell of release 1.1 is locked
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::old_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new

# Clock each new flop from the nearest leaf of the ungated core_clk tree
set leaves {}
foreach net [ungated_leaves core_clk] {
  set driver [net_driver $net]
  lappend leaves [list $net {*}[inst_centre [$driver getInst]]]
}
puts "saturation: [llength $leaves] leaf nets of core_clk without a clock gate above them"
foreach flop $new_flops {
  set leaf [nearest $leaves {*}[inst_centre $flop]]
  [$flop findITerm CLK] connect $leaf
  puts "saturation: [$flop getName] clocked from [$leaf getName]"
}

# Scan enable from the nearest scan flop's SE net, which carries scan_en
# through the buffer tree with the same polarity
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend scan_flops [list $inst {*}[inst_centre $inst]]
  }
}
foreach flop $new_flops {
  set neighbour [nearest $scan_flops {*}[inst_centre $flop]]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# Read the chains of release 1.1
set file [open $start_dir/scan_chains.json]
set chains [json::json2dict [read $file]]
close $file
set chain_of [dict create]
dict for {chain info} $chains {
  foreach name [dict get $info flops] { dict set chain_of $name $chain }
}

# Put each new flop into a chain of its clock, between a scan flop A and
# the element B that followed it (the next flop, or the chain's scan_out
# buffer). B then takes the new flop's QN on its scan input, and the new
# flop takes the net that input had. Among the 20 core_clk scan flops
# nearest the new flop, A is the one whose link gives the shortest detour,
# |A - new| + |new - B| - |A - B|, preferring links whose B lies within
# 20 um of the new flop: the new flop's QN drives the wire to B unbuffered,
# and release 1.1's chains have long links that its repair buffered (run
# sat_c stitched by nearest A alone and left two scan inputs 124 and 147 um
# from their new drivers, over the slew limit at SS).
set core_flops {}
foreach item $scan_flops {
  set name [[lindex $item 0] getName]
  if {[dict exists $chain_of $name] && [dict get $chains [dict get $chain_of $name] clock] eq "core_clk"} {
    lappend core_flops $item
  }
}
set reach [expr {20 * $dbu}]
set scan_links {}
foreach flop $new_flops {
  lassign [inst_centre $flop] fx fy
  set ranked [lsort -integer -index 0 [lmap item $core_flops {
    lassign $item inst x y
    list [expr {abs($x - $fx) + abs($y - $fy)}] $inst $x $y
  }]]
  set best ""
  foreach candidate [lrange $ranked 0 19] {
    lassign $candidate distance previous px py
    set chain [dict get $chain_of [$previous getName]]
    set order [dict get $chains $chain flops]
    set index [lsearch -exact $order [$previous getName]]
    if {$index == [llength $order] - 1} {
      set next_inst [$block findInst "scan_out_buffer_$chain"]
      set next_input [$next_inst findITerm A]
    } else {
      set next_inst [$block findInst [lindex $order $index+1]]
      set next_input [$next_inst findITerm SI]
    }
    lassign [inst_centre $next_inst] nx ny
    set to_next [expr {abs($nx - $fx) + abs($ny - $fy)}]
    set detour [expr {$distance + $to_next - abs($nx - $px) - abs($ny - $py)}]
    set far [expr {$to_next > $reach}]
    if {$best eq "" || $far < [lindex $best 0] || ($far == [lindex $best 0] && $detour < [lindex $best 1])} {
      set best [list $far $detour $to_next $previous $chain $order $index $next_input]
    }
  }
  lassign $best far detour to_next previous chain order index next_input
  set link [$next_input getNet]
  $next_input disconnect
  $next_input connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $link
  lappend scan_links $next_input
  dict set chains $chain flops [linsert $order $index+1 [$flop getName]]
  dict set chain_of [$flop getName] $chain
  lappend core_flops [list $flop $fx $fy]
  puts [format "saturation: %s in chain %s after %s, %.1f um to the next scan input, detour %.1f um" \
    [$flop getName] $chain [$previous getName] [expr {$to_next / double($dbu)}] [expr {$detour / double($dbu)}]]
}

# Write the chain record
set record [open $out_dir/scan_chains.json w]
puts $record "{"
set last [lindex [dict keys $chains] end]
dict for {chain info} $chains {
  set order [dict get $info flops]
  set names [lmap name $order {string cat "\"" [string map {\\ \\\\} $name] "\""}]
  puts $record "  \"$chain\": {\"clock\": \"[dict get $info clock]\", \"length\": [llength $order], \"flops\": \[[join $names ", "]\]}[expr {$chain eq $last ? "" : ","}]"
  puts "saturation: chain $chain has [dict get $info length] flops before and [llength $order] after"
}
puts $record "}"
close $record

global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# Endpoints of the new paths: the new flops, the scan inputs that now
# follow them, and the read data registers whose D input changed
set endpoints {}
foreach flop $new_flops {
  foreach pin {D SI} { lappend endpoints [pin_name [$flop findITerm $pin]] }
}
foreach iterm [concat $scan_links $moved_loads] {
  if {[[[$iterm getInst] getMaster] isSequential]} { lappend endpoints [pin_name $iterm] }
}
set endpoints [lsort -unique $endpoints]

# Repair hold at those endpoints alone with delay buffers at the pin, with
# the clock derates widened as in the global-route stage. The margin is the
# ECO's own (SAT_HOLD_MARGIN): on extracted wires after routing, the hold
# slack of these endpoints came out up to 21 ps below this stage's estimate
# (runs/saturation_route_trial.rst), while the base flow's 8 ps margin was
# fitted to whole-die routing.
report_corner_slack "saturation: placed"
hold_clock_derate $::env(HOLD_CLOCK_DERATE)
set margin $::env(SAT_HOLD_MARGIN)
set hold_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach name $endpoints {
    set worst 1e6
    foreach corner $::flow_corners { set worst [expr {min($worst, [pin_hold_slack [get_pins $name] $corner])}] }
    if {$worst < $margin} { lappend short $name $worst }
  }
  puts "saturation: hold round $round, [expr {[llength $short] / 2}] of [llength $endpoints] endpoints under $margin ps"
  if {[llength $short] == 0} break
  global_route -start_incremental
  foreach {name worst} $short {
    set stages [expr {min(6, int(ceil(($margin - $worst) / 12.0)))}]
    lassign [pin_point [sta::sta_to_db_pin [get_pins $name]]] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index [llength $hold_buffers]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name saturation_eco_hold_$index -net_name saturation_eco_hold_net_$index
      lappend hold_buffers [[net_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst]
    }
  }
  legalize_new
  global_route -end_incremental
  estimate_parasitics -global_routing
}
hold_clock_derate 0.0
foreach inst $hold_buffers { dict incr kinds [[$inst getMaster] getName] }
lappend new_cells {*}$hold_buffers
report_corner_slack "saturation: hold repaired"
foreach name $endpoints {
  puts [format "saturation: hold at %s: %s" $name [join [lmap corner $::flow_corners {format "%s %.1f ps" $corner [pin_hold_slack [get_pins $name] $corner]}] ", "]]
}

# Fill the rows again, so that the router sees the fill as in the base flow
filler_placement [concat $::env(FILL_CELLS)]
check_placement -verbose
global_connect

# Every cell of release 1.1 must stand where it stood
set fill_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} { incr fill_count }
}
dict for {name record} $old_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "saturation: cell $name of release 1.1 is gone" }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $record} {
    error "saturation: cell $name of release 1.1 moved or changed"
  }
}
puts "saturation: every cell of release 1.1 in place, $fill_count fill cells"

# Nets to route again: every new net and every net whose pins changed
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]} {
    lappend changed $net
  }
}
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "saturation: [llength $changed] nets to route again"

# Records for the routing and final stages: the nets to route again, the
# endpoints of the new paths and the cells added
set file [open $out_dir/changed_nets.txt w]
foreach net $changed { puts $file [$net getName] }
close $file
set file [open $out_dir/new_endpoints.txt w]
foreach name $endpoints { puts $file $name }
close $file
set file [open $out_dir/cells_added.txt w]
dict for {kind count} $kinds { puts $file "$kind $count" }
puts $file "total [llength $new_cells]"
close $file
dict for {kind count} $kinds { puts "saturation: added $count $kind" }
puts "saturation: [llength $new_cells] cells added"

write_db $out_dir/11_saturation_place.odb
