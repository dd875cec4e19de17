# fulmar_rzf exception check of the broadcast, freeze and enable nets

set database $::env(EXCEPTIONS_DB)
set mode $::env(EXCEPTIONS_MODE)
set sdc [expr {[info exists ::env(EXCEPTIONS_SDC)] && $::env(EXCEPTIONS_SDC) ne "" ? $::env(EXCEPTIONS_SDC) : "constraints/$mode.sdc"}]
set spef [expr {[info exists ::env(EXCEPTIONS_SPEF)] ? $::env(EXCEPTIONS_SPEF) : ""}]
set path_count [expr {[info exists ::env(EXCEPTIONS_PATH_COUNT)] ? $::env(EXCEPTIONS_PATH_COUNT) : 8}]
set failures 0

proc note {message} { puts "exceptions: $message" }
proc pass {message} { puts "exceptions: PASS  $message" }
proc fail {message} {
  puts "exceptions: FAIL  $message"
  incr ::failures
}
proc stop {message} {
  puts "exceptions: FAIL  $message"
  exit 1
}

# Load the netlist and the libraries
foreach file [list $database $sdc] {
  if {![file readable $file]} { stop "$file can't be read" }
}
if {[file extension $database] eq ".odb"} {
  read_db $database
  source flow/tech.tcl
} else {
  source flow/tech.tcl
  read_verilog $database
  link_design fulmar_rzf
}
if {$spef ne ""} {
  if {![file readable $spef]} { stop "$spef can't be read" }
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  set parasitics $spef
} else {
  set parasitics "wire estimate"
}
note "$database, mode $mode, constraints $sdc, parasitics $parasitics"

# Record every path exception that the constraints make, with its objects.
# The wrapper stays in the global namespace and its body avoids {*}, because
# OpenSTA's exception commands read their callers' frames as lists.
namespace eval ::exceptions { variable made {} }
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions::made [list COMMAND $args]
    uplevel 1 [linsert $args 0 ::original_COMMAND]
  }]
}

set ::clock_tree_built 1
read_sdc $sdc
set period [get_property [get_clocks core_clk] period]
note "core_clk period [format %.1f $period] ps, [llength $::exceptions::made] path exceptions in the constraints"

# Find the registers and clock gates by query
proc pin_of {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */$name [get_full_name $pin]]} { return $pin }
  }
  stop "[get_full_name $inst] has no pin $name"
}

proc found {what objects} {
  if {![llength $objects]} { fail "no $what in the netlist" }
  return $objects
}

set broadcast_regs [found "broadcast register u_update.bcast" [get_cells -quiet -regexp {u_update\.bcast\[\d+\]\$.*}]]
set broadcast_inputs [found "lane broadcast register bcast_q" \
  [get_cells -quiet -regexp {g_lane\[\d+\]\.u_lane\.bcast_q\[\d+\]\$.*}]]
set ready_reg [get_cells -quiet -regexp {u_wout\.ready_q\$.*}]
if {[llength $ready_reg] != 1} { stop "[llength $ready_reg] registers u_wout.ready_q in the netlist, not one" }
set gates [found "clock gate (ICG*)" [get_cells -quiet -filter {ref_name =~ ICG*} *]]

set ready_port [get_ports wout_ready]
set ready_clock [pin_of $ready_reg CLK]
set ready_data [pin_of $ready_reg D]

# A cell whose scan enable is held at 1
proc scan_enabled {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */SE [get_full_name $pin]]} { return [expr {[sta::pin_sim_logic_value $pin] eq "1"}] }
  }
  return 0
}

# Register inputs in the logic cone of a set of pins, traced through every arc
# so that case analysis hides none of them; scan inputs and ports are left out
proc register_inputs {from} {
  set ends {}
  foreach pin [get_fanout -from $from -flat -endpoints_only -trace_arcs all] {
    if {[string match *_p_Port $pin]} {
      note "[get_full_name $pin]: output port in the cone of [llength $from] pins, not a register"
      continue
    }
    if {![string match */SI [get_full_name $pin]]} { lappend ends $pin }
  }
  return $ends
}

proc output_pins {insts} {
  return [get_pins -of_objects $insts -filter "direction == output"]
}

# The broadcast endpoints are every register input that the broadcast
# registers reach outside themselves, and every lane's bcast_q
set broadcast_ends [lmap inst $broadcast_inputs { pin_of $inst D }]
foreach pin [register_inputs [output_pins $broadcast_regs]] {
  if {[get_cells -of_objects $pin] ni $broadcast_regs} { lappend broadcast_ends $pin }
}
set broadcast_ends [lsort -unique $broadcast_ends]

# The freeze registers take the registered ready; synthesis merges the units'
# identical copies, so they are found from ready_q rather than by name
set freeze_data [register_inputs [output_pins $ready_reg]]
set freeze_regs [found "freeze register behind u_wout.ready_q" [lmap pin $freeze_data { get_cells -of_objects $pin }]]
foreach inst $freeze_regs { note "freeze register [get_full_name $inst]" }
set freeze_clocks [lmap inst $freeze_regs { pin_of $inst CLK }]

# The output registers take the pin itself
set ready_ends [found "register input behind wout_ready" [register_inputs $ready_port]]
set output_data [lsearch -all -inline -exact -not $ready_ends $ready_data]
note "[llength $broadcast_regs] broadcast registers, [llength $broadcast_ends] broadcast endpoints\
  ([llength $broadcast_inputs] lane bcast_q), [llength $gates] clock gates, [llength $ready_ends] register inputs\
  behind wout_ready"

set groups [list \
  broadcast [list [lmap inst $broadcast_regs { pin_of $inst CLK }] $broadcast_ends] \
  freeze [list [list $ready_port $ready_clock] [concat [list $ready_data] $freeze_data]] \
  gate_enable [list $freeze_clocks [lmap inst $gates { pin_of $inst ENA }]] \
  output_enable [list [list $ready_port] $output_data]]

# Release 1.2's clamp and SATURATION registers, when asked for: each group
# runs from the core_clk registers of its fan-in. The clear of SATURATION also
# takes the held write address and enable from cfg_clk, a qualified crossing
# that common.sdc bounds by a max delay, so those starts are counted apart.
if {[info exists ::env(EXCEPTIONS_SATURATION)] && $::env(EXCEPTIONS_SATURATION) ne ""} {
  set clamp_regs [found "clamp register (u_clamp.clamp_*)" \
    [get_cells -quiet -regexp {(g_lane\[\d+\]\.u_lane|u_update)\.u_clamp\.clamp_\w+\$.*}]]
  set saturation_regs [found "SATURATION register (u_regs.u_saturation.saturation)" \
    [get_cells -quiet -regexp {u_regs\.u_saturation\.saturation\[\d+\]\$.*}]]
  foreach inst [concat $clamp_regs $saturation_regs] {
    note "new register [get_full_name $inst] ([get_property $inst ref_name])"
  }

  set core_clock_pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] { dict set core_clock_pins [get_full_name $pin] 1 }

  # Clock pins of the core_clk registers that reach a set of pins
  proc core_starts {group pins} {
    set starts {}
    set other {}
    foreach pin [get_fanin -to $pins -flat -startpoints_only -trace_arcs all] {
      if {[dict exists $::core_clock_pins [get_full_name $pin]]} {
        lappend starts $pin
      } else {
        lappend other [get_full_name $pin]
      }
    }
    if {[llength $other]} {
      note "$group: [llength $other] starts off core_clk left to the crossing's max delay, first [lindex [lsort $other] 0]"
    }
    return $starts
  }

  if {[llength $clamp_regs] && [llength $saturation_regs]} {
    set clamp_data [lmap inst $clamp_regs { pin_of $inst D }]
    set saturation_data [lmap inst $saturation_regs { pin_of $inst D }]
    set read_ends [found "register input behind SATURATION" [register_inputs [output_pins $saturation_regs]]]
    note "[llength $clamp_regs] clamp registers, [llength $saturation_regs] SATURATION bits,\
      [llength $read_ends] register inputs behind SATURATION"
    lappend groups \
      clamp [list [core_starts clamp $clamp_data] $clamp_data] \
      saturation [list [core_starts saturation $saturation_data] $saturation_data] \
      saturation_read [list [lmap inst $saturation_regs { pin_of $inst CLK }] $read_ends]
  }
}

# The launch and capture clock times of a path, from its report
proc clock_times {end} {
  sta::set_report_path_format full
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set times [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock core_clk \((?:rise|fall) edge\)} $text]
  set max_delay [regexp -line {^\s*\S+\s+\S+\s+(max|min)_delay} $text]
  return [list [lmap {line time} $times { set time }] $max_delay]
}

# Names an exception object could carry for a set of pins
proc names_of {pins} {
  set names {}
  foreach pin $pins {
    if {[string match *_p_Port $pin]} {
      dict set names [get_full_name $pin] 1
      continue
    }
    dict set names [get_full_name $pin] 1
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne ""} { dict set names [get_full_name $inst] 1 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} { dict set names [get_full_name $net] 1 }
  }
  return $names
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[regexp {_p_(Pin|Port|Net|Instance)$} $object]} {
      lappend names [get_full_name $object]
    } elseif {[string match *_p_Clock $object]} {
      lappend names "clock [get_name $object]"
    } else {
      lappend names $object
    }
  }
  return $names
}

# An exception reaches a group when each of its -from, -through and -to
# lists names a start, a pin on the paths or an end, or core_clk
proc reaches {arguments starts throughs ends} {
  set filters {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set value [lindex $arguments [expr {$index + 1}]]
    switch -regexp -- [lindex $arguments $index] {
      {^-(rise_|fall_)?from$} { lappend filters [list $starts $value]; incr index }
      {^-(rise_|fall_)?through$} { lappend filters [list $throughs $value]; incr index }
      {^-(rise_|fall_)?to$} { lappend filters [list $ends $value]; incr index }
    }
  }
  foreach filter $filters {
    lassign $filter names objects
    set hit 0
    foreach name [object_names $objects] {
      if {$name eq "clock core_clk" || [dict exists $names $name]} { set hit 1; break }
    }
    if {!$hit} { return 0 }
  }
  return 1
}

# Check every path of each group at both corners
set summary {}
foreach {group ends_of_group} $groups {
  lassign $ends_of_group starts ends
  if {![llength $starts] || ![llength $ends]} {
    fail "$group: empty group, [llength $starts] starts and [llength $ends] ends"
    continue
  }
  set group_failures $::failures
  set group_held 0
  set path_pins {}
  foreach {side corner role target} [list max slow setup $period min fast hold 0.0] {
    set found [sta::find_timing_paths -from $starts -to $ends -path_delay $side -corner $corner \
                 -group_path_count 1000000 -endpoint_path_count $path_count -unique_paths_to_endpoint]
    set reached {}
    set worst ""
    set count 0
    foreach end $found {
      incr count
      set pin [get_full_name [$end pin]]
      dict set reached $pin 1
      lassign [clock_times $end] times max_delay
      set slack [sta::time_sta_ui [$end slack]]
      set problems {}
      if {[$end is_path_delay] || $max_delay} { lappend problems "a max or min delay" }
      if {[$end is_unconstrained]} { lappend problems "no constraint" }
      if {[$end check_role] ne $role} { lappend problems "check [$end check_role]" }
      if {[llength $times] != 2} {
        lappend problems "clocks other than core_clk"
      } elseif {abs([lindex $times 0]) > 0.01 || abs([lindex $times 1] - $target) > 0.01} {
        lappend problems "launch at [lindex $times 0] ps and capture at [lindex $times 1] ps"
      }
      if {[llength $problems]} {
        fail "$group $role path to $pin: [join $problems {, }]"
      }
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      foreach point [sta::path_end_property $end points] {
        lappend path_pins [sta::path_property $point pin]
      }
    }
    # Where a mode holds a flop's scan enable at 1, the flop takes its scan
    # input, so a functional path may go untimed without any exception
    set missing 0
    set held 0
    foreach pin $ends {
      if {[dict exists $reached [get_full_name $pin]]} continue
      if {$mode ne "func" && [scan_enabled [get_cells -of_objects $pin]]} {
        incr held
        continue
      }
      incr missing
      if {$missing <= 10} { fail "$group $role: no timed path to [get_full_name $pin]" }
    }
    if {$missing > 10} { fail "$group $role: [expr {$missing - 10}] more endpoints without a timed path" }
    if {$held} { note "$group $role: $held endpoints untimed, their scan enable held at 1 in mode $mode" }
    set group_held [expr {max($group_held, $held)}]
    set worst_text [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    dict set summary $group $role $worst_text
    note "$group $role at $corner: [llength $ends] endpoints, $count paths, worst slack $worst_text ps"
  }

  # Look for an exception naming the group's objects, whether or not it won a path
  set start_names [names_of $starts]
  set end_names [names_of $ends]
  set through_names [names_of [lsort -unique $path_pins]]
  foreach exception $::exceptions::made {
    lassign $exception command arguments
    if {[reaches $arguments $start_names $through_names $end_names]} {
      fail "$group: $command [object_names $arguments] covers the group"
    }
  }
  if {$::failures == $group_failures} {
    set timed [expr {$group_held ? "[expr {[llength $ends] - $group_held}] timed single-cycle on core_clk,\
      $group_held held by scan_en" : "single-cycle on core_clk"}]
    pass "$group: [llength $starts] starts, [llength $ends] endpoints, $timed, no exception"
  }
}

# Budget wout_ready inside the block from its own paths at the slow corner.
# A path's budget is its required time less the port's arrival, which is the
# input delay counted from the reference register's clock, so the capture
# register's own insertion, its setup and the uncertainty all count.
set ready_paths [sta::find_timing_paths -from $ready_port -to $ready_ends -path_delay max -corner slow \
                   -group_path_count 1000000 -endpoint_path_count 1]
set reached {}
set over 0
set ready_worst ""
foreach end $ready_paths {
  set pin [get_full_name [$end pin]]
  dict set reached $pin 1
  set points [sta::path_end_property $end points]
  set start [get_full_name [sta::path_property [lindex $points 0] pin]]
  if {[$end is_unconstrained] || [$end check_role] ne "setup" || $start ne "wout_ready"} {
    fail "wout_ready: the path to $pin starts at $start, check [$end check_role], not a setup check from the port"
    continue
  }
  set port_arrival [sta::path_property [lindex $points 0] arrival]
  set required [sta::time_sta_ui [$end data_required_time]]
  set inside [expr {[sta::time_sta_ui [$end data_arrival_time]] - $port_arrival}]
  set budget [expr {$required - $port_arrival}]
  set slack [sta::time_sta_ui [$end slack]]
  if {abs($budget - $inside - $slack) > 0.1} {
    fail [format "wout_ready: to %s, budget %.1f ps less %.1f ps inside is not the slack %.1f ps" \
      $pin $budget $inside $slack]
  }
  if {$inside > $budget} {
    incr over
    if {$over <= 10} { fail [format "wout_ready: %.1f ps inside the block to %s, over the budget of %.1f ps" $inside $pin $budget] }
  }
  if {$ready_worst eq "" || $budget - $inside < [lindex $ready_worst 2] - [lindex $ready_worst 1]} {
    set ready_worst [list $end $inside $budget $slack $port_arrival $required]
  }
}
if {$over > 10} { fail "wout_ready: [expr {$over - 10}] more register inputs over their budget" }

# Every register input behind the pin must have a timed path
set missing 0
foreach pin $ready_ends {
  if {[dict exists $reached [get_full_name $pin]]} continue
  if {$mode ne "func" && [scan_enabled [get_cells -of_objects $pin]]} continue
  incr missing
  if {$missing <= 10} { fail "wout_ready: no timed path to [get_full_name $pin]" }
}
if {$missing > 10} { fail "wout_ready: [expr {$missing - 10}] more register inputs without a timed path" }

# Split the worst path's required time into its parts
if {$ready_worst eq ""} {
  fail "wout_ready: no timed path from the port at the slow corner"
} else {
  lassign $ready_worst end inside budget slack port_arrival required
  sta::set_report_path_format full_clock_expanded
  sta::redirect_string_begin
  sta::report_path_end $end
  set report [sta::redirect_string_end]
  set parts {}
  foreach {key pattern} {
    input_delay {input external delay}
    uncertainty {clock uncertainty}
    pessimism {clock reconvergence pessimism}
    setup {library setup time}
  } {
    set line [string cat {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?} $pattern {\s*$}]
    if {![regexp -line $line $report -> delay time]} {
      fail "wout_ready: no line '$pattern' in the report of the path to [get_full_name [$end pin]]"
      set delay 0.0
      set time 0.0
    }
    dict set parts $key [list $delay $time]
  }
  set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock core_clk \((?:rise|fall) edge\)} $report]
  lassign [dict get $parts input_delay] input_delay input_time
  if {abs($input_time - $port_arrival) > 0.1} {
    fail [format "wout_ready: the report puts the port at %.1f ps, the path at %.1f ps" $input_time $port_arrival]
  }
  set capture_edge [lindex $edges end]
  set capture_clock [expr {$required - [lindex [dict get $parts uncertainty] 0] \
    - [lindex [dict get $parts pessimism] 0] - [lindex [dict get $parts setup] 0]}]
  puts "wout_ready worst path at the slow corner:"
  puts $report

  # Count the port's loads and the buffers between it and the logic
  set nets [get_nets -quiet [get_full_name $ready_port]]
  if {![llength $nets]} { fail "wout_ready: no net named after the port" }
  set port_loads [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
  set buffers 0
  set levels 0
  set tree_loads 0
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set cell [$inst liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        incr buffers
        lappend next {*}[get_nets -quiet -of_objects [output_pins $inst]]
      } else {
        incr tree_loads
      }
    }
    if {[llength $next]} { incr levels }
    set nets $next
  }

  note [format "wout_ready: port at %.1f ps, input delay %.1f ps after the reference clock arrival at %.1f ps" \
    $port_arrival $input_delay [expr {$input_time - $input_delay}]]
  note [format "wout_ready: required %.1f ps at %s, capture clock %.1f ps (edge %.1f, insertion %.1f),\
    uncertainty %.1f ps, pessimism %.1f ps, setup %.1f ps" $required [get_full_name [$end pin]] $capture_clock \
    $capture_edge [expr {$capture_clock - $capture_edge}] [expr {-[lindex [dict get $parts uncertainty] 0]}] \
    [lindex [dict get $parts pessimism] 0] [expr {-[lindex [dict get $parts setup] 0]}]]
  note "wout_ready: port net with $port_loads load[expr {$port_loads == 1 ? "" : "s"}], $buffers buffers in\
    $levels levels behind it, $tree_loads logic pins after the buffers, [llength $ready_ends] register inputs"
  set message [format "wout_ready: %.1f ps inside the block to %s, budget %.1f ps at the slow corner, slack %.1f ps,\
    %d of %d register inputs timed" $inside [get_full_name [$end pin]] $budget $slack [dict size $reached] \
    [llength $ready_ends]]
  if {$over} { fail $message } else { pass $message }
}

if {$failures} {
  note "mode $mode: $failures failures"
  exit 1
}
note "mode $mode: every group passed"
exit 0
