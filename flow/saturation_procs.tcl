# fulmar_rzf SATURATION ECO procedures

# Database name of an RTL name, with its brackets escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Extract with the platform's rules and read the SPEF for every corner. The
# extractor rewrites every wire in place and drops the router's patches, so
# each wire is copied to the net's global wire first and put back after.
proc extract_keeping_wires {spef} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getGlobalWire] ne "NULL"} continue
    [odb::dbWire_create $net 1] append $wire
    lappend kept $net
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
  foreach net $kept {
    set copy [$net getGlobalWire]
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}

# Leaf nets of a clock tree that no clock gate feeds: every net below the
# port, through buffers and inverters, that reaches a flop's clock pin
proc ungated_leaves {port} {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]] || [$master isBlock]} continue
      if {[$master isSequential]} {
        set has_flop 1
      } elseif {[set output [[$iterm getInst] findITerm Y]] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {$has_flop} { lappend leaves $net }
  }
  return $leaves
}

# The item of a list of {item x y} nearest to a point
proc nearest {items x y} {
  set best ""
  set best_distance -1
  foreach item $items {
    lassign $item object ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $object
      set best_distance $distance
    }
  }
  return $best
}

# Hold slack of a pin at a corner, in ps
proc pin_hold_slack {pin corner} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1] 0]
  if {$path eq ""} { return 1e6 }
  get_property $path slack
}

# Location of an instance terminal, else its instance's centre
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return [inst_centre [$iterm getInst]] }
  list [expr {round($x)}] [expr {round($y)}]
}

# Bounding box of a via of the tech or the block at a point
proc via_box {name x y} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
  if {$via eq "NULL"} { error "crop: no via $name" }
  set box [$via getBBox]
  list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Shapes of a DEF routing statement list, as {layer x0 y0 x1 y1} and
# {via name x y}, with the wire widths and end extensions of the layers or
# of the net's rule
proc route_shapes {statements rule} {
  set tech [[ord::get_db] getTech]
  set shapes {}
  foreach statement $statements {
    set tokens [regexp -all -inline {\([^)]*\)|\S+} $statement]
    set tokens [lassign $tokens layer]
    set taper 0
    set x ""; set y ""
    while {[llength $tokens]} {
      set tokens [lassign $tokens token]
      if {$token eq "TAPER"} { set taper 1; continue }
      if {$token eq "RECT"} {
        set tokens [lassign $tokens group]
        lassign [string trim $group "() "] dx0 dy0 dx1 dy1
        lappend shapes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        continue
      }
      if {[string index $token 0] eq "("} {
        lassign [string trim $token "() "] px py ext
        set next_x [expr {$px eq "*" ? $x : $px}]
        set next_y [expr {$py eq "*" ? $y : $py}]
        set tech_layer [$tech findLayer $layer]
        set width [$tech_layer getWidth]
        if {$rule ne "NULL" && !$taper} {
          set layer_rule [$rule getLayerRule $tech_layer]
          if {$layer_rule ne "NULL"} { set width [$layer_rule getWidth] }
        }
        set half [expr {$width / 2}]
        set end_ext [expr {$ext eq "" ? $half : $ext}]
        if {$x ne ""} {
          lassign [list [expr {min($x, $next_x)}] [expr {min($y, $next_y)}] [expr {max($x, $next_x)}] [expr {max($y, $next_y)}]] sx0 sy0 sx1 sy1
          if {$sy0 == $sy1} {
            lappend shapes [list $layer [expr {$sx0 - $begin_ext}] [expr {$sy0 - $half}] [expr {$sx1 + $end_ext}] [expr {$sy0 + $half}]]
          } else {
            lappend shapes [list $layer [expr {$sx0 - $half}] [expr {$sy0 - $begin_ext}] [expr {$sx0 + $half}] [expr {$sy1 + $end_ext}]]
          }
        }
        set x $next_x; set y $next_y
        set begin_ext $end_ext
        continue
      }
      if {$token in {VIRTUAL MASK STYLE TAPERRULE}} { set tokens [lrange $tokens 1 end]; continue }
      # a via at the last point; the path goes on in the via's other layer
      set via [$tech findVia $token]
      if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $token] }
      lappend shapes [list via $token $x $y]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      set begin_ext [expr {[[$tech findLayer $layer] getWidth] / 2}]
    }
  }
  return $shapes
}

# Split a DEF net entry into its header and its routing statements
proc split_net_entry {lines} {
  set text [string trim [join $lines " "] " ;"]
  set at [string first "+ ROUTED" $text]
  if {$at < 0} { return [list $text {}] }
  set header [string trim [string range $text 0 $at-1]]
  set routing [string range $text [expr {$at + 8}] end]
  set statements {}
  foreach part [split [regsub -all {\s+NEW\s+} $routing "\x01"] "\x01"] {
    lappend statements [string trim $part]
  }
  list $header $statements
}

# Write the part of a DEF that lies in box. Cells wholly inside it are
# kept. A net with all its pins on kept cells and all its wires inside the
# box keeps its guides, so that the router may take it up and route it
# again. Every other net with a pin or a wire near the box is held: it
# keeps its wires but gets no guides, and the router can't move a net
# without guides. Returns the nets free to route.
proc crop_def {full cropped guides box must_route} {
  lassign $box x0 y0 x1 y1
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sizes [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] { dict set sizes [$master getName] [list [$master getWidth] [$master getHeight]] }
  }
  set rules [dict create]
  foreach rule [$block getNonDefaultRules] { dict set rules [$rule getName] $rule }
  set in [open $full]
  set out [open $cropped w]
  set section ""
  set kept [dict create]
  set component_lines {}
  set special_lines {}
  set held_lines {}
  set net_lines {}
  set free {}
  set held 0
  set entry {}
  while {[gets $in line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^COMPONENTS } $line]} { set section components; continue }
      if {[regexp {^DIEAREA } $line]} { puts $out "DIEAREA ( $x0 $y0 ) ( $x1 $y1 ) ;"; continue }
      if {[regexp {^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;} $line -> name site rx ry orient count step]} {
        set height [lindex [dict get $sizes TAPCELL_ASAP7_75t_L] 1]
        if {$ry < $y0 || $ry + $height > $y1} continue
        set first [expr {max(0, ($x0 - $rx + $step - 1) / $step)}]
        set last [expr {min($count, ($x1 - $rx) / $step)}]
        if {$last <= $first} continue
        puts $out "ROW $name $site [expr {$rx + $first * $step}] $ry $orient DO [expr {$last - $first}] BY 1 STEP $step 0 ;"
        continue
      }
      if {[regexp {^(TRACKS|GCELLGRID) ([XY]) (-?\d+) DO (\d+) STEP (\d+)(.*)$} $line -> kind axis start count step rest]} {
        if {$axis eq "X"} { lassign [list $x0 $x1] low high } else { lassign [list $y0 $y1] low high }
        if {$kind eq "GCELLGRID"} {
          set first [expr {max(0, ($low - $start) / $step)}]
          set last [expr {min($count - 1, ($high - $start + $step - 1) / $step)}]
        } else {
          set first [expr {max(0, ($low - $start + $step - 1) / $step)}]
          set last [expr {min($count - 1, ($high - $start) / $step)}]
        }
        if {$last < $first} continue
        puts $out "$kind $axis [expr {$start + $first * $step}] DO [expr {$last - $first + 1}] STEP $step$rest"
        continue
      }
      puts $out $line
      continue
    }
    if {$section eq "components"} {
      if {[regexp {^END COMPONENTS} $line]} { set section after; continue }
      if {[regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)} $line -> name master cx cy orient]} {
        lassign [dict get $sizes $master] width height
        if {$cx >= $x0 && $cy >= $y0 && $cx + $width <= $x1 && $cy + $height <= $y1} {
          dict set kept $name 1
          lappend component_lines $line
        }
      }
      continue
    }
    if {$section eq "after"} {
      if {[regexp {^PINS } $line]} { set section pins; continue }
      if {[regexp {^SPECIALNETS } $line]} { set section specialnets; continue }
      if {[regexp {^NETS } $line]} { set section nets; continue }
      if {[regexp {^END DESIGN} $line]} break
      continue
    }
    if {$section eq "pins"} {
      if {[regexp {^END PINS} $line]} { set section after }
      continue
    }
    if {$section eq "specialnets"} {
      if {[regexp {^END SPECIALNETS} $line]} { set section after; continue }
      set text [string trim $line]
      set last [string match *\; $text]
      set text [string trimright $text " ;"]
      if {[string match "- *" $text] || ([string match "(*" $text] && !$started) || [regexp {^\+ (USE|SOURCE|WEIGHT)} $text]} {
        set kept_text $text
        foreach {pin component} [regexp -all -inline {\( (\S+) \S+ \)} $text] {
          if {$component ne "*" && ![dict exists $kept $component]} { set kept_text [string map [list $pin ""] $kept_text] }
        }
        lappend special_lines $kept_text
        if {[string match "- *" $text]} { set started 0 }
        if {$last} { lappend special_lines "  ;" }
        continue
      }
      regsub {^(\+ ROUTED|NEW) } $text "" body
      set keep 1
      if {[regexp {^(\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $body -> layer width ax ay bx by]} {
        set bx [expr {$bx eq "*" ? $ax : $bx}]
        set by [expr {$by eq "*" ? $ay : $by}]
        set half [expr {$width / 2}]
        set keep [overlaps [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]] $box]
      } elseif {[regexp {\( (-?\d+) (-?\d+) \) (\S+)$} $body -> vx vy via]} {
        set keep [overlaps [via_box $via $vx $vy] $box]
      }
      if {$keep} {
        lappend special_lines "      [expr {$started ? "NEW" : "+ ROUTED"}] $body"
        set started 1
      }
      if {$last} { lappend special_lines "  ;" }
      continue
    }
    if {$section eq "nets"} {
      if {[regexp {^END NETS} $line]} { set section after; continue }
      lappend entry $line
      if {![string match *\; [string trimright $line]]} continue
      lassign [split_net_entry $entry] header statements
      set lines $entry
      set entry {}
      regexp {^- (\S+)} $header -> name
      set inside 1
      set keep_pins {}
      foreach {pin component} [regexp -all -inline {\( (\S+) \S+ \)} $header] {
        if {$component eq "PIN" || ![dict exists $kept $component]} {
          set inside 0
        } else {
          lappend keep_pins $pin
        }
      }
      # hold the clock nets that did not change, so that the tree keeps its wires
      if {![dict exists $must_route $name] && [regexp {\+ USE CLOCK|NONDEFAULTRULE} $header]} { set inside 0 }

      # skip a net far from the box at once
      if {!$inside && ![llength $keep_pins]} {
        set near 0
        foreach {- px py} [regexp -all -inline {\( (-?\d+) (-?\d+)} [join $statements " "]] {
          if {$px > $x0 - 2000 && $px < $x1 + 2000 && $py > $y0 - 2000 && $py < $y1 + 2000} { set near 1; break }
        }
        if {!$near} continue
      }
      set rule NULL
      if {[regexp {NONDEFAULTRULE (\S+)} $header -> rule_name]} { set rule [dict get $rules $rule_name] }
      set shapes [route_shapes $statements $rule]
      if {$inside} {
        foreach shape $shapes {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape - via vx vy
            set shape_box [via_box $via $vx $vy]
          } else {
            set shape_box [lrange $shape 1 4]
          }
          lassign $shape_box sx0 sy0 sx1 sy1
          if {$sx0 < $x0 || $sy0 < $y0 || $sx1 > $x1 || $sy1 > $y1} { set inside 0; break }
        }
      }
      if {$inside} {
        lappend net_lines {*}$lines
        lappend free $name
        continue
      }
      if {[dict exists $must_route $name]} { error "crop: net $name to be routed leaves the box" }

      # keep a crossing net's wires exactly, on its pins in the box; with
      # no guides the router can't take them up
      set held_header "    - $name [join $keep_pins " "]"
      foreach key {USE NONDEFAULTRULE} {
        if {[regexp "\\+ $key (\\S+)" $header -> value]} { append held_header " + $key $value" }
      }
      if {[llength $statements]} {
        lappend held_lines $held_header "      + ROUTED [join $statements "\n      NEW "] ;"
      } else {
        lappend held_lines "$held_header ;"
      }
      incr held
      continue
    }
  }
  close $in

  puts $out "COMPONENTS [llength $component_lines] ;"
  foreach line $component_lines { puts $out $line }
  puts $out "END COMPONENTS"
  puts $out "SPECIALNETS [llength [lsearch -all -regexp $special_lines {^\s*- }]] ;"
  foreach line $special_lines { puts $out $line }
  puts $out "END SPECIALNETS"
  puts $out "NETS [expr {[llength $free] + $held}] ;"
  foreach line $net_lines { puts $out $line }
  foreach line $held_lines { puts $out $line }
  puts $out "END NETS"
  puts $out "END DESIGN"
  close $out

  # Guides of the ordinary nets, cut to the box
  set file [open $guides w]
  foreach name $free {
    set net [$block findNet $name]
    set lines {}
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      set gx0 [expr {max($x0, [$b xMin])}]; set gy0 [expr {max($y0, [$b yMin])}]
      set gx1 [expr {min($x1, [$b xMax])}]; set gy1 [expr {min($y1, [$b yMax])}]
      if {$gx0 >= $gx1 || $gy0 >= $gy1} continue
      lappend lines "$gx0 $gy0 $gx1 $gy1 [[$guide getLayer] getName]"
    }
    if {![llength $lines]} continue
    puts $file $name
    puts $file "("
    foreach line $lines { puts $file $line }
    puts $file ")"
  }
  close $file
  puts "crop: [llength $component_lines] cells, [llength $free] nets free to route and $held held nets in the box"
  return $free
}

# Routing statements of every net of a DEF's NETS section
proc def_routes {file} {
  set routes [dict create]
  set in [open $file]
  set section 0
  set entry {}
  while {[gets $in line] >= 0} {
    if {!$section} {
      if {[regexp {^NETS } $line]} { set section 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    lappend entry $line
    if {![string match *\; [string trimright $line]]} continue
    lassign [split_net_entry $entry] header statements
    regexp {^- (\S+)} $header -> name
    dict set routes $name $statements
    set entry {}
  }
  close $in
  return $routes
}

# Give a net the wire of a list of DEF routing statements
proc encode_wire {net statements} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {![llength $statements]} return
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
    set tokens [regexp -all -inline {\([^)]*\)|\S+} $statement]
    set tokens [lassign $tokens layer_name]
    set layer [$tech findLayer $layer_name]
    set taper [expr {[lindex $tokens 0] eq "TAPER"}]
    if {$taper} { set tokens [lrange $tokens 1 end] }
    if {$rule ne "NULL" && !$taper && [$rule getLayerRule $layer] ne "NULL"} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    set x ""; set y ""
    while {[llength $tokens]} {
      set tokens [lassign $tokens token]
      if {$token eq "RECT"} {
        set tokens [lassign $tokens group]
        lassign [string trim $group "() "] dx0 dy0 dx1 dy1
        $encoder addRect $dx0 $dy0 $dx1 $dy1
      } elseif {[string index $token 0] eq "("} {
        lassign [string trim $token "() "] px py ext
        set x [expr {$px eq "*" ? $x : $px}]
        set y [expr {$py eq "*" ? $y : $py}]
        if {$ext ne ""} {
          $encoder addPoint $x $y $ext
        } else {
          $encoder addPoint $x $y
        }
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "splice: unknown token $token in the route of [$net getName]"
      }
    }
  }
  $encoder end
}

# Bounding box of a net's guides, or of its pins when it has none
proc net_extent {net} {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  set xs {}; set ys {}
  foreach box $boxes { lappend xs [$box xMin] [$box xMax]; lappend ys [$box yMin] [$box yMax] }
  if {![llength $xs]} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]; lappend ys [$box yMin] [$box yMax]
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Group nets into boxes of at most limit on a side where their extents
# allow, largest nets first; returns {box nets} pairs, the boxes grown by
# margin and cut to the gcell grid. A box starts on a multiple of seven
# gcells, the router's first clip, so that its clips fall where they fall
# on the whole die.
proc group_boxes {nets limit margin} {
  set items {}
  foreach net $nets {
    lassign [net_extent $net] x0 y0 x1 y1
    lappend items [list [expr {$x1 - $x0 + $y1 - $y0}] $net [list $x0 $y0 $x1 $y1]]
  }
  set groups {}
  foreach item [lsort -decreasing -integer -index 0 $items] {
    lassign $item size net extent
    lassign $extent x0 y0 x1 y1
    set best -1
    set best_growth 0
    set index 0
    foreach group $groups {
      lassign [lindex $group 0] gx0 gy0 gx1 gy1
      set mx0 [expr {min($x0, $gx0)}]; set my0 [expr {min($y0, $gy0)}]
      set mx1 [expr {max($x1, $gx1)}]; set my1 [expr {max($y1, $gy1)}]
      set fits [expr {$mx1 - $mx0 <= max($limit, $gx1 - $gx0) && $my1 - $my0 <= max($limit, $gy1 - $gy0)}]
      set growth [expr {double($mx1 - $mx0) * ($my1 - $my0) - double($gx1 - $gx0) * ($gy1 - $gy0)}]
      if {$fits && ($best < 0 || $growth < $best_growth)} {
        set best $index
        set best_growth $growth
        set merged [list $mx0 $my0 $mx1 $my1]
      }
      incr index
    }
    if {$best < 0} {
      lappend groups [list $extent [list $net]]
    } else {
      lset groups $best [list $merged [concat [lindex $groups $best 1] [list $net]]]
    }
  }
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set origin_x [lindex $xs 0]
  set origin_y [lindex $ys 0]
  set last_x [expr {$origin_x + ([llength $xs] - 1) * $step_x}]
  set last_y [expr {$origin_y + ([llength $ys] - 1) * $step_y}]
  lmap group $groups {
    lassign [lindex $group 0] x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]; set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]; set y1 [expr {$y1 + $margin}]
    list [list [expr {max($origin_x, $origin_x + ($x0 - $origin_x) / (7 * $step_x) * 7 * $step_x)}] \
               [expr {max($origin_y, $origin_y + ($y0 - $origin_y) / (7 * $step_y) * 7 * $step_y)}] \
               [expr {min($last_x, $origin_x + ($x1 - $origin_x + $step_x - 1) / $step_x * $step_x)}] \
               [expr {min($last_y, $origin_y + ($y1 - $origin_y + $step_y - 1) / $step_y * $step_y)}]] \
         [lindex $group 1]
  }
}

# Markers of a router report that name one of the given nets
proc report_markers {file nets} {
  set names [dict create]
  foreach name $nets { dict set names $name 1 }
  set file_id [open $file]
  set text [read $file_id]
  close $file_id
  set markers {}
  foreach {all type sources box layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $names $name]} {
        lappend markers [list $type $layer $box $sources]
        break
      }
    }
  }
  return $markers
}
