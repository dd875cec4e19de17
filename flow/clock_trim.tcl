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
