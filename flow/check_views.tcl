# fulmar_rzf hand-off view checks

set views $::env(VIEWS_DIR)
set design fulmar_rzf
set keep_out $::env(KEEP_OUT_UM)
set failures 0

proc note {message} { puts "check_views: $message" }
proc pass {message} { puts "check_views: PASS  $message" }
proc fail {message} {
  puts "check_views: FAIL  $message"
  incr ::failures
}

foreach file [list $views/$design.lef $views/${design}_SS.lib $views/${design}_TT.lib $views/${design}_FF.lib] {
  if {![file readable $file]} {
    fail "$file can't be read"
    exit 1
  }
}

# Read the abstract over the platform's technology LEF
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$views/$design.lef has no macro $design"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
note "macro $design, [format %.3f $width] x [format %.3f $height] um, class [$master getType]"

# Expected edge of each signal port
set edges {
  core_clk north cfg_clk north core_rst_n north cfg_rst_n north
  chin_* west wout_* east reg_* north scan_* south
}
proc edge_of {box width height} {
  set found {}
  if {[$box xMin] == 0} { lappend found west }
  if {[$box xMax] == $width} { lappend found east }
  if {[$box yMin] == 0} { lappend found south }
  if {[$box yMax] == $height} { lappend found north }
  return $found
}

# Look at every pin shape
set keep_left [expr {round(($width - $keep_out) * $dbu)}]
set keep_bottom [expr {round(($height - $keep_out) * $dbu)}]
set signals 0
set misplaced 0
set layers {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] > $keep_left && [$box yMax] > $keep_bottom} {
        fail "pin $name has a shape on $layer inside the north-east keep-out"
      }
      if {$type in {POWER GROUND}} {
        dict incr supplies "$name $layer"
        continue
      }
      set side [edge_of $box [$master getWidth] [$master getHeight]]
      set want ""
      foreach {pattern edge} $edges {
        if {[string match $pattern $name]} { set want $edge; break }
      }
      dict incr layers $layer
      if {$side ne $want} {
        incr misplaced
        if {$misplaced <= 5} { fail "pin $name on $layer is on edge '$side', not $want" }
      }
    }
  }
  if {$type ni {POWER GROUND}} { incr signals }
}
if {!$misplaced} { pass "$signals signal pins, each on its own edge, layers [dict keys $layers]" }
dict for {key count} $supplies { note "supply $key: $count shapes" }
foreach net {VDD VSS} {
  if {![dict exists $supplies "$net M7"]} { fail "no $net pin on M7" } else { pass "$net pin on M7" }
}

# Obstructions on each layer, and none of them in the keep-out
set per_layer {}
set inside {}
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  dict incr per_layer $name
  if {[$box xMax] > $keep_left && [$box yMax] > $keep_bottom} { dict incr inside $name }
}
dict for {layer count} $per_layer { note "obstructions on $layer: $count" }
note "keep-out [format %.3f [expr {$keep_left / double($dbu)}]] to [format %.3f $width] um by\
  [format %.3f [expr {$keep_bottom / double($dbu)}]] to [format %.3f $height] um"
if {[dict size $inside]} {
  dict for {layer count} $inside { fail "obstruction shapes inside the north-east keep-out on $layer: $count" }
} else {
  pass "no obstruction inside the north-east keep-out, on any layer"
}
foreach polygon [$master getPolygonObstructions] {
  set box [$polygon getBBox]
  if {[$box xMax] > $keep_left && [$box yMax] > $keep_bottom} {
    fail "polygon obstruction on [[$polygon getTechLayer] getName] inside the north-east keep-out"
  }
}

# Check that M1 to M7 still obstruct the rest of the block
set bare {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $per_layer $layer]} { lappend bare $layer }
}
if {[llength $bare]} { fail "no obstruction on $bare" } else { pass "obstructions on M1 to M7" }

# Check for no SYMMETRY, since R0 is the only supported orientation
set symmetry {}
if {[$master getSymmetryX]} { lappend symmetry X }
if {[$master getSymmetryY]} { lappend symmetry Y }
if {[$master getSymmetryR90]} { lappend symmetry R90 }
if {[llength $symmetry]} { fail "the abstract declares SYMMETRY $symmetry" } else { pass "no SYMMETRY, R0 only" }

# Read the timing models
foreach corner {SS TT FF} {
  read_liberty $views/${design}_$corner.lib
  set pins [get_lib_pins -quiet ${design}_$corner/$design/*]
  if {![llength $pins]} { fail "${design}_$corner.lib has no pins" } else { pass "${design}_$corner.lib loads, [llength $pins] pins" }
}

if {$failures} {
  note "$failures failures"
  exit 1
}
note "every view passed"
exit 0
