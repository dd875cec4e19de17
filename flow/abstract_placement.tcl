# fulmar_rzf abstract in a chip

set abstract $::env(PLACEMENT_LEF)
set work $::env(PLACEMENT_WORK)
set keep_out $::env(KEEP_OUT_UM)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc note {message} { puts "abstract_placement: $message" }

proc check {label} {
  set status [catch {check_placement -verbose} message]
  if {$status} { note "check_placement, $label: fails ($message)" } else { note "check_placement, $label: passes" }
}

# Move the stand-in with place_macro, then run check_placement
proc place_monitor {label x y args} {
  set inst [[ord::get_db_block] findInst u_monitor]
  $inst setPlacementStatus UNPLACED
  set option [expr {[llength $args] ? " $args" : ""}]
  if {[catch {place_macro -macro_name u_monitor -location [list $x $y] -orientation R0 -exact {*}$args} message]} {
    note "place_macro u_monitor $label$option: error $message"
  } else {
    note "place_macro u_monitor $label$option: placed"
  }
  note "u_monitor at [corner_of u_monitor], status [$inst getPlacementStatus]"
  check "stand-in $label$option"
}

proc corner_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}

if {![file readable $abstract]} {
  note "FAIL  $abstract can't be read"
  exit 1
}
file mkdir $work

# Read the kit, the block abstract and a stand-in for the chip's macro
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $abstract

set stand_in $work/monitor_stand_in.lef
set out [open $stand_in w]
puts $out "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO monitor_stand_in
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $keep_out BY $keep_out ;
  SYMMETRY X Y ;
  OBS
    LAYER M1 ;
      RECT 0 0 $keep_out $keep_out ;
  END
END monitor_stand_in
END LIBRARY"
close $out
read_lef $stand_in

# Link a chip of the block, the stand-in and one buffer
set netlist $work/chip.v
set out [open $netlist w]
puts $out "module chip ();
  fulmar_rzf u_block ();
  monitor_stand_in u_monitor ();
  BUFx2_ASAP7_75t_L u_buffer ();
endmodule"
close $out
read_verilog $netlist
link_design chip

# Build a die 10.8 um wider than the block on every side, with a column
# east of it for the stand-in
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster fulmar_rzf]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 10.8
set die_width [expr {0.054 * ceil(($width + 3 * $margin + $keep_out) / 0.054)}]
set die_height [expr {0.27 * ceil(($height + 2 * $margin) / 0.27)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 5.4 5.4 [expr {$die_width - 5.4}] [expr {$die_height - 5.4}]] -site asap7sc7p5t
note [format "block %.3f x %.3f um, die %.3f x %.3f um, keep-out %s um" $width $height $die_width $die_height $keep_out]

# Try MY, which the abstract does not allow, then place the block at R0
if {[catch {place_macro -macro_name u_block -location [list $margin $margin] -orientation MY -exact} message]} {
  note "place_macro u_block MY: error $message"
} else {
  note "place_macro u_block MY: placed, orientation [[$block findInst u_block] getOrient]"
}
[$block findInst u_block] setPlacementStatus UNPLACED
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set keep_x [expr {$margin + $width - $keep_out}]
set keep_y [expr {$margin + $height - $keep_out}]
note "u_block at [corner_of u_block] [[$block findInst u_block] getOrient], keep-out from [format {%.3f %.3f} $keep_x $keep_y] um"

# Count the block's shapes that a chip router would meet in the corner
set x0 [expr {round(($width - $keep_out) * $dbu)}]
set y0 [expr {round(($height - $keep_out) * $dbu)}]
set shapes 0
foreach box [$master getObstructions] {
  if {[$box xMax] > $x0 && [$box yMax] > $y0} { incr shapes }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMax] > $x0 && [$box yMax] > $y0} { incr shapes }
    }
  }
}
note "abstract shapes in the keep-out: $shapes"

# Place the buffer at the core's south-west corner and the stand-in beside
# the block, where nothing overlaps
set buffer [$block findInst u_buffer]
$buffer setLocation [expr {round(5.4 * $dbu)}] [expr {round(5.4 * $dbu)}]
$buffer setPlacementStatus PLACED
place_monitor "east of the block" [expr {$margin * 1.5 + $width}] $margin

# Move the buffer onto a row inside the keep-out, then let the detailed placer move it
set row_x [expr {5.4 + 0.054 * ceil(($keep_x + 1 - 5.4) / 0.054)}]
set row_y [expr {5.4 + 0.27 * ceil(($keep_y + 1 - 5.4) / 0.27)}]
$buffer setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
$buffer setPlacementStatus PLACED
note "u_buffer at [corner_of u_buffer], inside the keep-out"
check "buffer in the keep-out"
if {[catch detailed_placement message]} { note "detailed_placement: error $message" }
note "u_buffer at [corner_of u_buffer] after detailed_placement"
check "buffer after detailed_placement"

# Move the stand-in into the keep-out, first as the macro placer checks it,
# then with the overlap allowed. A move into the block's interior shows
# whether check_placement looks at macro pairs at all.
place_monitor "in the keep-out" $keep_x $keep_y
place_monitor "in the block's interior" [expr {$margin + 100}] [expr {$margin + 50}] -allow_overlap
place_monitor "in the keep-out" $keep_x $keep_y -allow_overlap

write_def $work/chip.def
note "finished, layout in $work/chip.def"
exit 0
