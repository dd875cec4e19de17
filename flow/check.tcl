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

foreach file [list build/flow/2_floorplan.odb $::env(CHECK_DB)] {
  if {![file readable $file]} {
    puts "check: FAIL  $file can't be read"
    exit 1
  }
}

# Starting utilization at the floorplan: cells, scan growth and macros over the core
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
set core_area [expr {[$floorplan_core dx] * double([$floorplan_core dy])}]
set utilization [expr {100.0 * $area / $core_area}]
set floorplan_dbu [expr {double([[[$floorplan getChip] getBlock] getDbUnitsPerMicron])}]
check "floorplan utilization near $::env(CORE_UTILIZATION)%" \
  [expr {$area > 0 && abs($utilization - $::env(CORE_UTILIZATION)) <= 1.5}] \
  [format "%.1f%%, %.0f um2 of cells with scan growth and macros over %.0f um2 of core" $utilization \
  [expr {$area / $floorplan_dbu / $floorplan_dbu}] [expr {$core_area / $floorplan_dbu / $floorplan_dbu}]]

# The database under test
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
check "same core as the floorplan" \
  [expr {[$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin]
         && [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}] \
  "core [box_um $core]"

# Placed cells, apart from taps, fill and macros
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
set placed [dict create cells 0 physical 0 macros 0]
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { lappend unplaced [$inst getName]; continue }
  if {[$master isBlock]} {
    dict incr placed macros
  } elseif {[physical_only $master]} {
    dict incr placed physical
  } else {
    dict incr placed cells
  }
}
check "every instance placed, cells counted" [expr {[dict get $placed cells] > 0 && [llength $unplaced] == 0}] \
  [format "%d cells, %d taps and fill, %d macros placed, %d unplaced %s" [dict get $placed cells] \
  [dict get $placed physical] [dict get $placed macros] [llength $unplaced] [lrange $unplaced 0 4]]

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

# Layers of a routed wire and whether it reaches into the keep-out. A routed
# segment that overlaps the keep-out has an end in it, because the keep-out
# lies against two die edges.
set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE]
set point_codes [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
set ::wire_decoder [odb::dbWireDecoder]
proc read_wire {wire x0 y0} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set layers {}
  set inside 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $::path_codes} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    } elseif {$op in $::point_codes} {
      lassign [$decoder getPoint] x y
      if {$x > $x0 && $y > $y0} { set inside 1 }
    }
  }
  list [dict keys $layers] $inside
}

set inside 0
set routed_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape $kx0 $ky0 $kx1 $ky1]} { incr inside }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [read_wire $wire $kx0 $ky0] layers reaches
  dict set routed_layers [$net getName] $layers
  incr inside $reaches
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
dict for {name layers} $routed_layers {
  foreach layer $layers {
    if {$layer ni $allowed} { lappend high "$name:$layer" }
  }
}
check "nothing drawn above M7" [expr {[llength $high] == 0}] \
  "[llength $high] found [lrange [lsort -unique $high] 0 5], [dict size $routed_layers] routed nets read"

# Scan: every synthesized flop is an SDFH with SE driven. An ECO adds flops
# after the floorplan, so CHECK_SYNTH names the synthesis to count them in.
if {[info exists ::env(CHECK_SYNTH)] && $::env(CHECK_SYNTH) ne ""} {
  if {[catch {open $::env(CHECK_SYNTH)} handle]} {
    puts "check: FAIL  $::env(CHECK_SYNTH) can't be read"
    exit 1
  }
  set synthesized_flops [regexp -all -line {^\s*DFFHQNx[0-9]_ASAP7_75t_\w+\s} [read $handle]]
  close $handle
  puts "check: note  $synthesized_flops flops synthesized in $::env(CHECK_SYNTH)"
}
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
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr super_low_vt }
}
set share [expr {100.0 * $super_low_vt / max($cells, 1)}]
check "SLVT on at most 25% of cells" [expr {$cells > 0 && $share <= 25.0}] \
  [format "%d of %d, %.1f%%" $super_low_vt $cells $share]

# Scan chains, from the scan stitch on
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# The SI pins and scan_out ports that a net reaches through buffers and
# inverters, each as {kind term inversions}
proc scan_loads {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $iterm $inversions] }
      } elseif {[is_repeater $inst]} {
        set step [string match INV* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock net, through buffers, inverters and clock gates
set clock_port_of [dict create]
proc clock_port {net} {
  set path {}
  set port ""
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::clock_port_of $net]} {
      set port [dict get $::clock_port_of $net]
      break
    }
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  foreach visited $path { dict set ::clock_port_of $visited $port }
  return $port
}

# SI pins connected decide whether the chains are stitched; a stage named
# after the stitch must have them
set connected_si 0
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr connected_si }
}
set stage [file rootname [file tail $::env(CHECK_DB)]]
set late_stage [expr {$stage eq "final" || ([regexp {^([0-9]+)_} $stage -> number] && $number >= 7)}]
if {!$late_stage && $connected_si == 0} {
  puts "check: note  scan chains not checked yet: $stage has no SI connected, the chains are stitched after placement"
} else {
  set on_chain [dict create]
  set lengths {}
  set ends {}
  set off_clock {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "core_clk" : "cfg_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length 0
    set inversions 0
    set last ""
    set problem "scan_in\[$chain\] missing or open"
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set problem "[llength $loads] SI or port loads after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind term steps
      incr inversions $steps
      if {$kind eq "port"} {
        set problem [expr {[$term getName] eq "scan_out\[$chain\]" ? "" : "ends on [$term getName]"}]
        break
      }
      set last [$term getInst]
      if {[dict exists $on_chain $last]} {
        set problem "[$last getName] met twice"
        break
      }
      dict set on_chain $last $chain
      incr length
      if {[clock_port [[$last findITerm CLK] getNet]] ne $clock} { lappend off_clock [$last getName] }
      set net [[$last findITerm QN] getNet]
      set problem "QN of [$last getName] open"
    }
    lappend lengths $length
    lappend ends [expr {$last eq "" ? "" : [$last getName]}]
    check "scan_in\[$chain\] reaches scan_out\[$chain\] through SI and QN" [expr {$problem eq ""}] \
      [expr {$problem eq "" ? "$length flops on $clock, $inversions inverters, ends on [$last getName]" : $problem}]
  }
  check "each chain on its own clock, 0 to 6 on core_clk and 7 on cfg_clk" [expr {[llength $off_clock] == 0}] \
    "[llength $off_clock] flops off their chain's clock [lrange $off_clock 0 4]"
  set core_lengths [lrange $lengths 0 6]
  set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 7.0}]
  set spread [expr {$mean > 0 ? 100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / $mean : 100.0}]
  check "chains 0 to 6 equal in length within 5%" [expr {$spread <= 5.0}] \
    [format "lengths %s, spread %.2f%% of the mean" [join $lengths " "] $spread]
  set first_stages {}
  foreach end $ends {
    if {[string match *sync*stage1* $end]} { lappend first_stages $end }
  }
  check "no chain ends on a synchronizer's first stage" [expr {[llength $first_stages] == 0}] \
    "[llength $first_stages] found $first_stages"
  check "every scan flop on exactly one chain" [expr {[dict size $on_chain] == [llength $scan_flops]}] \
    "[dict size $on_chain] of [llength $scan_flops] on a chain, [expr {[llength $scan_flops] - $connected_si}] SI open"
}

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
