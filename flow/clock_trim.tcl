# fulmar_rzf clock delay trimming

# Delay of a clock buffer at a corner, in ps
proc clock_cell_delay {inst corner} {
  set times {}
  foreach pin {A Y} {
    set vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0]
    lappend times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
  }
  expr {([lindex $times 1] - [lindex $times 0]) * 1e12}
}

# Worst slack at a corner of the paths into or out of an instance, in ps
proc instance_slack {inst side direction corner} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"]
  set through [expr {$direction eq "input" ? "-to" : "-through"}]
  set path [lindex [find_timing_paths -path_delay $side -corner $corner $through $pins -group_path_count 1] 0]
  if {$path eq ""} { return 1e6 }
  expr {[get_property $path slack]}
}

# Mean arrival at SS of the registers below each clock gate, in ps
proc gate_group_means {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    for {set depth 0} {$depth < 40 && $gate eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]]} { set gate $driver; break }
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$gate eq ""} continue
    dict incr counts $gate
    dict set sums $gate [expr {([dict exists $sums $gate] ? [dict get $sums $gate] : 0.0) + [dict get $corners slow] * 1e12}]
  }
  set result {}
  dict for {gate sum} $sums { dict set result $gate [expr {$sum / [dict get $counts $gate]}] }
  list [expr {[dict get $means slow] * 1e12}] $result
}

# The clock buffers between a net and the root buffer, nearest first
proc clock_buffers_above {net} {
  set buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getBTerms]]} break
    lappend buffers $driver
  }
  return $buffers
}

# Move one clock pin up past count delay buffers, which keep their other loads
proc hop_clock_pin {pin count} {
  for {set step 0} {$step < $count} {incr step} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set input [[$driver findITerm A] getNet]
    set output [$pin getNet]
    $pin disconnect
    $pin connect $input
    set loads 0
    foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
  }
}

# Place each clock gate that drives registers at the median of its sinks,
# where the tree builder then starts its subtree. Gates of SRAMs stay.
proc place_gates_at_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set xs {}
    set ys {}
    set macro 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { set macro 1 }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$macro || [llength $xs] < 2} continue
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    incr moved
    puts [format "cts: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, the median of its %d sinks" \
      [$gate getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $xs]]
  }
  return $moved
}

# Bring the leaf groups that lie far from core_clk's mean at SS toward it,
# in one pass: move a late leaf buffer's input up past clock buffers, put
# delay buffers ahead of an early one. A second pass would load the parents
# of moved leaves further and slow their other branches, so there is none.
proc trim_leaf_groups {low high delay_master} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set leaves {}
  dict for {pin corners} $pins {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [expr {[dict get $corners slow] * 1e12}]
  }
  set hopped 0
  set delayed 0
  set inserted 0
  dict for {net values} $leaves {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    if {$max > $mean + $high} {
      set buffers [clock_buffers_above [[$driver findITerm A] getNet]]
      set count 0
      set gain 0.0
      while {$count < [llength $buffers]} {
        set next [expr {$gain + [clock_cell_delay [lindex $buffers $count] slow]}]
        if {$min - $next < $mean - $low} break
        set gain $next
        incr count
        if {$max - $gain <= $mean + $high} break
      }
      if {$count == 0} continue
      hop_clock_pin [$driver findITerm A] $count
      incr hopped
      puts [format "cts: leaf %s (%d sinks, %.1f to %.1f ps) clocked %.1f ps earlier, %d buffers passed" \
        [$net getName] [llength $values] $min $max $gain $count]
    } elseif {$min < $mean - $low} {
      set need [expr {$mean - $low - $min}]
      set room [expr {$mean + $high - $max}]
      set count 0
      while {$need > 0 && $room > 20.0 && $count < 4} {
        set input [$driver findITerm A]
        set parent [$input getNet]
        set buffer [odb::dbInst_create $block $delay_master "clkbuf_trim_$inserted"]
        set between [odb::dbNet_create $block "clknet_trim_$inserted"]
        $between setSigType CLOCK
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $between
        $input disconnect
        $input connect $between
        incr inserted
        incr count
        set added [clock_cell_delay $buffer slow]
        set need [expr {$need - $added}]
        set room [expr {$room - $added}]
      }
      if {$count} { incr delayed }
      puts [format "cts: leaf %s (%d sinks, %.1f to %.1f ps) delayed by %d buffers" \
        [$net getName] [llength $values] $min $max $count]
    }
  }
  puts [format "cts: leaves against a mean of %.1f ps at SS: %d moved up, %d delayed by %d buffers" \
    $mean $hopped $delayed $inserted]
}
