# fulmar_rzf floorplan

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells in both flavours and the SRAMs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef

read_verilog build/flow/1_synth.v
link_design fulmar_rzf
source flow/tech.tcl
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum cell area, the growth of each flop into its scan twin, and macro area
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [um2 $twin] - [um2 $master]}]
    incr flops
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(CORE_WIDTH_OVER_HEIGHT)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2, core %.1f um2" \
  $cell_area $scan_growth $flops $macro_area $core_area]

# Make the die, core plus margin, 1.4:1 and round it to two rows up and to
# 0.432 um (sites and M5 tracks) across
set margin 2.16
set core_height [expr {(-0.8 * $margin + sqrt(0.64 * $margin ** 2 + 4 * $ratio * $core_area)) / (2 * $ratio)}]
set die_height [expr {0.54 * ceil(($core_height + 2 * $margin) / 0.54)}]

# Grow the outline where the east SRAMs do not fit under the keep-out
set keep_out $::env(KEEP_OUT_UM)
set halo $::env(MACRO_HALO_UM)
set sram_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set east_stack [expr {2 * $sram_height + 3 * $halo + $keep_out + $margin}]
if {$die_height < $east_stack} {
  puts [format "floorplan: east stack needs a die %.2f um high, not %.2f; the outline grows" $east_stack $die_height]
  set die_height [expr {0.54 * ceil($east_stack / 0.54)}]
}
set die_width [expr {0.432 * round($die_height * $ratio / 0.432)}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# Outline and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set keep_left [expr {$die_width - $keep_out}]
set keep_bottom [expr {$die_height - $keep_out}]

# Place the channel SRAMs on the west and east edges, each found by its lane.
# Their pins are on the master's west edge, so MY turns them to face east.
# place_macro puts the M4 pins on tracks, 0.048 um apart, so each is moved
# down to that grid to stay inside the core and below the keep-out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "floorplan: no lane in the channel SRAM [$inst getName]"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  switch $lane {
    0 { set x $core_left; set y [expr {$core_top - $sram_height}]; set orient MY }
    1 { set x $core_left; set y $core_bottom; set orient MY }
    2 { set x [expr {$core_right - $width}]; set y $core_bottom; set orient R0 }
    3 { set x [expr {$core_right - $width}]; set y [expr {$keep_bottom - $halo - $sram_height}]; set orient R0 }
    default { error "floorplan: lane $lane has no place" }
  }
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  puts [format "floorplan: lane %d SRAM %s at %.3f %.3f %s" $lane [$inst getName] $x $y $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Place the vector SRAMs side by side in the centre column. The western two
# face west with a channel for the middle one's pins, and the eastern one
# stands back to back with the middle one and faces east.
set vectors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { lappend vectors [$inst getName] }
}
set vectors [lsort $vectors]
if {[llength $vectors] != 3} { error "floorplan: expected three vector SRAMs, found [llength $vectors]" }
set vector_width [expr {[[$db findMaster fakeram7_256x32] getWidth] / double($dbu)}]
set channel 6.0
set column_width [expr {3 * $vector_width + $channel + 2 * $halo}]
set x [expr {0.054 * round(($core_left + $core_right - $column_width) / 2 / 0.054)}]
set y [expr {0.048 * round(($core_bottom + $core_top - $sram_height) / 2 / 0.048)}]
foreach name $vectors orient {R0 R0 MY} gap [list $channel [expr {2 * $halo}] 0] {
  puts [format "floorplan: vector SRAM %s at %.3f %.3f %s" $name $x $y $orient]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set x [expr {$x + $vector_width + $gap}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep the north-east corner free of cells, wires, pins and straps
set box [list [expr {int($keep_left * $dbu)}] [expr {int($keep_bottom * $dbu)}] \
  [expr {int($die_width * $dbu)}] [expr {int($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}$box }
}

# Trim the rows that enter the keep-out
set keep_left_dbu [lindex $box 0]
set keep_bottom_dbu [lindex $box 1]
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] <= $keep_bottom_dbu || [$bounds xMax] <= $keep_left_dbu} continue
  set site [$row getSite]
  set sites [expr {($keep_left_dbu - [$bounds xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} { odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing }
}

# Cut rows around the macros, then add taps and end caps
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins: chin_* west, wout_* east, register port, clocks and resets north
# (west of the keep-out), scan south, each group centred on its span
proc bit_order {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  lsort -dictionary $names
}
proc on_track {value offset pitch} {
  expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}
proc place_edge_pins {names layer edge low high pitch} {
  set count [llength $names]
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  if {$start < $low} { error "floorplan: $count pins do not fit on the $edge edge" }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set right [expr {[$die xMax] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  foreach name $names {
    switch $edge {
      west { set location [list 0.2 [on_track $start 0.016 0.064]]; set size {0.4 0.032} }
      east { set location [list [expr {$right - 0.2}] [on_track $start 0.016 0.064]]; set size {0.4 0.032} }
      north { set location [list [on_track $start 0.012 0.048] [expr {$top - 0.2}]]; set size {0.024 0.4} }
      south { set location [list [on_track $start 0.012 0.048] 0.2]; set size {0.024 0.4} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}
place_edge_pins [concat [bit_order chin_valid] [bit_order chin_ready] [bit_order chin_data*]] \
  M6 west 0 $die_height 0.768
place_edge_pins [concat [bit_order wout_valid] [bit_order wout_ready] [bit_order wout_data*]] \
  M6 east 0 [expr {$keep_bottom - 1}] 0.768
place_edge_pins [concat [bit_order reg_addr*] [bit_order reg_wdata*] [bit_order reg_we] [bit_order reg_req] \
  [bit_order cfg_rst_n] [bit_order cfg_clk] [bit_order core_clk] [bit_order core_rst_n] \
  [bit_order reg_ack] [bit_order reg_rdata*]] M5 north 0 [expr {$keep_left - 1}] 0.96
place_edge_pins [concat [bit_order scan_en] [bit_order scan_in*] [bit_order scan_out*]] \
  M5 south 0 $die_width 0.96

# Fail on a port without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no pin" }
}

report_design_area
write_db build/flow/2_floorplan.odb
