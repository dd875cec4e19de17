# fulmar_rzf clock delay trimming

# The tree builder's delay buffers that feed only the gates on this net,
# nearest first
proc private_delay_buffers {net} {
  set buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads != 1} break
  }
  return $buffers
}

# Delay of a clock buffer at a corner, in ps
proc clock_cell_delay {inst corner} {
  set times {}
  foreach pin {A Y} {
    set vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0]
    lappend times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
  }
  expr {([lindex $times 1] - [lindex $times 0]) * 1e12}
}

# Take the first count of these delay buffers out, moving their loads up
proc skip_delay_buffers {buffers count} {
  foreach buffer [lrange $buffers 0 [expr {$count - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    foreach iterm $loads { $iterm disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $input }
  }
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
