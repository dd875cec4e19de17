# fulmar_rzf floorplan and scan check

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "check: pass  $name ($detail)"
  } else {
    puts "check: FAIL  $name ($detail)"
    incr ::failures
  }
}
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc box_um {box} {
  format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Utilization at the floorplan: cells, scan growth and macros over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan build/flow/2_floorplan.odb
set area 0.0
set synthesized_flops 0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set twin [$floorplan findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set area [expr {$area + ([$twin getWidth] - [$master getWidth]) * double([$master getHeight])}]
    incr synthesized_flops
  }
}
set floorplan_core [[[$floorplan getChip] getBlock] getCoreArea]
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
check "floorplan utilization near $::env(CORE_UTILIZATION)%" \
  [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.5}] [format "%.1f%%" $utilization]

# The database under test
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
check "same core as the floorplan" \
  [expr {[$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin]
         && [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}] \
  "core [box_um $core]"
set ratio [expr {double([$die dx]) / [$die dy]}]
check "outline $::env(CORE_WIDTH_OVER_HEIGHT):1, wide east to west" \
  [expr {abs($ratio - $::env(CORE_WIDTH_OVER_HEIGHT)) <= 0.02}] [format "die %.3f x %.3f um, %.3f:1" \
  [um [$die dx]] [um [$die dy]] $ratio]

# The north-east keep-out holds no cell, row, strap, wire or pin, and every
# routing layer is obstructed there
set keep [expr {int($::env(KEEP_OUT_UM) * [$block getDbUnitsPerMicron])}]
set kx0 [expr {[$die xMax] - $keep}]
set ky0 [expr {[$die yMax] - $keep}]
set kx1 [$die xMax]
set ky1 [$die yMax]
set inside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || $::env(CHECK_LEGAL)} {
    set found [overlaps $box $kx0 $ky0 $kx1 $ky1]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {$x > $kx0 && $y > $ky0}]
  }
  if {$found} { lappend inside [$inst getName] }
}
check "no instance in the keep-out" [expr {[llength $inside] == 0}] "[llength $inside] found [lrange $inside 0 4]"
set inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} { incr inside }
}
check "no row in the keep-out" [expr {$inside == 0}] "$inside found"
set inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape $kx0 $ky0 $kx1 $ky1]} { incr inside }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set bounds [$wire getBBox]
    if {$bounds ne "NULL" && [overlaps $bounds $kx0 $ky0 $kx1 $ky1]} { incr inside }
  }
}
check "no strap or wire in the keep-out" [expr {$inside == 0}] "$inside found"
set inside {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[overlaps $shape $kx0 $ky0 $kx1 $ky1]} { lappend inside [$bterm getName] }
    }
  }
}
check "no pin in the keep-out" [expr {[llength $inside] == 0}] "[llength $inside] found $inside"
set covered {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape xMin] <= $kx0 && [$shape yMin] <= $ky0 && [$shape xMax] >= $kx1 && [$shape yMax] >= $ky1} {
    lappend covered [[$shape getTechLayer] getName]
  }
}
set open {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} { lappend open [$layer getName] }
}
check "keep-out obstructed on every routing layer" [expr {[llength $open] == 0}] "open: $open"
set blocked 0
foreach blockage [$block getBlockages] {
  set shape [$blockage getBBox]
  if {[$shape xMin] <= $kx0 && [$shape yMin] <= $ky0 && [$shape xMax] >= $kx1 && [$shape yMax] >= $ky1} { set blocked 1 }
}
check "keep-out blocked for placement" $blocked ""

# Pins on their edges and on M5 or M6
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    chin_* { set want west }
    wout_* { set want east }
    scan_* { set want south }
    default { set want north }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend misplaced "$name:none"; continue }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set edge [edge_of $shape]
      if {$edge ne $want || $layer ni {M5 M6}} { lappend misplaced "$name:$edge:$layer" }
    }
  }
}
check "pins on their edges on M5 or M6" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# Macros: placed, fixed in place, inside the core, apart, and as planned
set channel {}
set vectors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane
    dict set channel $lane $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend vectors $inst
  }
}
set macros [concat [dict values $channel] $vectors]
check "seven SRAMs" [expr {[dict size $channel] == 4 && [llength $vectors] == 3}] \
  "[dict size $channel] channel, [llength $vectors] vector"
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName]:[$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName]:outside"
  }
  if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} { lappend bad "[$inst getName]:keep-out" }
  foreach other $macros {
    set shape [$other getBBox]
    if {$other ne $inst && [overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend bad "[$inst getName]:overlap"
    }
  }
}
check "SRAMs fixed, inside the core and apart" [expr {[llength $bad] == 0}] "$bad"
proc sram {inst} {
  format "%s %s at [box_um [$inst getBBox]]" [$inst getName] [$inst getOrient]
}
set want {0 {MY west upper} 1 {MY west lower} 2 {R0 east lower} 3 {R0 east upper}}
foreach lane {0 1 2 3} {
  if {![dict exists $channel $lane]} { check "lane $lane SRAM" 0 "missing"; continue }
  set inst [dict get $channel $lane]
  lassign [dict get $want $lane] orient side level
  set box [$inst getBBox]
  set ok [expr {[$inst getOrient] eq $orient}]
  if {$side eq "west"} { set ok [expr {$ok && [$box xMin] == [$core xMin]}] }
  if {$side eq "east"} { set ok [expr {$ok && [$box xMax] == [$core xMax]}] }
  set partner [expr {$lane ^ 1}]
  if {[dict exists $channel $partner]} {
    set other [[dict get $channel $partner] getBBox]
    if {$level eq "upper"} { set ok [expr {$ok && [$box yMin] > [$other yMax]}] }
  }
  check "lane $lane SRAM $orient on the $side edge, $level" $ok [sram $inst]
}
set vectors [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $vectors]
set ok [expr {[llength $vectors] == 3}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {$ok} {
  set first [[lindex $vectors 0] getBBox]
  set last [[lindex $vectors 2] getBBox]
  set ok [expr {abs(([$first xMin] + [$last xMax]) / 2.0 - $centre) < 2 * [$block getDbUnitsPerMicron]}]
  foreach inst $vectors orient {R0 R0 MY} {
    set ok [expr {$ok && [$inst getOrient] eq $orient && [[$inst getBBox] yMin] == [$first yMin]}]
  }
}
check "vector SRAMs side by side in the centre, R0 R0 MY" $ok [join [lmap inst $vectors {sram $inst}] ", "]

# Routing layers M1 to M7 only
set layers [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
set allowed {M1 M2 M3 M4 M5 M6 M7}
check "routing layers within M1 to M7" \
  [expr {[lindex $layers 0] in $allowed && [lindex $layers 1] in $allowed}] "MIN $::env(MIN_ROUTING_LAYER), MAX $::env(MAX_ROUTING_LAYER)"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $allowed} { lappend high "[$net getName]:$layer" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni $allowed} { lappend high "[$bterm getName]:pin" }
    }
  }
}
check "nothing drawn above M7" [expr {[llength $high] == 0}] "[llength $high] found [lrange [lsort -unique $high] 0 5]"

# Scan: every synthesized flop is an SDFH with SE driven
set plain 0
set scan 0
set floating 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} { incr plain }
  if {[string match SDFH* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL"} { incr floating }
  }
}
check "no plain flop left" [expr {$plain == 0}] "$plain DFFHQN"
check "one scan flop for each synthesized flop" [expr {$scan == $synthesized_flops}] \
  "$scan SDFH, $synthesized_flops synthesized"
check "SE of every scan flop connected" [expr {$floating == 0}] "$floating open"

# SLVT on at most a quarter of the cells
set cells 0
set super_low_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr super_low_vt }
}
set share [expr {100.0 * $super_low_vt / max($cells, 1)}]
check "SLVT on at most 25% of cells" [expr {$share <= 25.0}] [format "%d of %d, %.1f%%" $super_low_vt $cells $share]

# Legal placement, once the cells are legalized
if {$::env(CHECK_LEGAL)} {
  check "legal placement" [expr {![catch {check_placement -verbose} message]}] $message
}

# Supply pins of every macro and cell on VDD and VSS
set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} { lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
check "every supply pin on its net" [expr {[llength $unsupplied] == 0}] \
  "[llength $unsupplied] off [lrange $unsupplied 0 4]"

# Each SRAM supply pin reaches the grid through M4 to M5 vias on its own M4
# rails. The full check_power_grid runs in the power stage; it takes a minute
# a net.
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set rails {}
    foreach geometry [[$inst findITerm $net] getGeometries] {
      lassign $geometry layer rail
      if {[$layer getName] eq "M4"} { lappend rails $rail }
    }
    set fed {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || ![overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
        foreach rail $rails {
          if {[overlaps $rail [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { dict set fed $rail 1 }
        }
      }
    }
    check "[$inst getName] $net reaches the grid" [expr {[dict size $fed] == [llength $rails] && [llength $rails] > 0}] \
      "[dict size $fed] of [llength $rails] M4 rails with a via"
  }
}

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
