# fulmar_rzf clock tree report, one mode at one corner

set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set result $::env(CLOCK_RESULT)
set max_fanout [expr {[info exists ::env(CLOCK_MAX_FANOUT)] ? $::env(CLOCK_MAX_FANOUT) : 64}]
set failures {}

proc stop {message} {
  puts "clock_report: FAIL  $message"
  exit 1
}
proc note {message} { puts "clock_report: $message" }

file delete $result
if {![file readable $database]} { stop "$database can't be read" }
if {$corner ni {slow typ fast}} { stop "corner '$corner' is not slow, typ or fast" }
if {![file readable constraints/$mode.sdc]} { stop "no constraints for mode '$mode'" }
read_db $database
note "$database, mode $mode, corner $corner"

# Define this corner alone. With both corners loaded, OpenSTA mixes the
# latencies of the two.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typ TT fast FF} $corner]
define_corners $corner
foreach vt $::env(REPAIR_VT) {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_*.lib*]] {
    read_liberty -corner $corner $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5

# Read the extracted parasitics when there are any
if {$spef ne "" && [file exists $spef]} {
  if {[file mtime $spef] < [file mtime $database]} { note "$spef is older than $database" }
  if {[catch {read_spef -corner $corner $spef} message]} { stop "read_spef $spef: $message" }
  set parasitics "SPEF $spef"
} else {
  set parasitics "estimated from placement"
}

# Record every max transition that the constraints put on clock paths; a
# limit on the design covers them as well
namespace eval ::clock_report { variable limits {} }
rename ::sta::set_slew_limit_clk ::clock_report::set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_report::limits [list [sta::get_name $clock] $rise_fall [sta::time_sta_ui $slew]]
  }
  ::clock_report::set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}
rename ::sta::set_slew_limit_cell ::clock_report::set_slew_limit_cell
proc ::sta::set_slew_limit_cell {cell min_max slew} {
  if {$min_max eq "max"} { lappend ::clock_report::limits [list * rise_fall [sta::time_sta_ui $slew]] }
  ::clock_report::set_slew_limit_cell $cell $min_max $slew
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The shift mode times scan_en rather than holding it. Hold the flops' SE
# pins at 1, so that the report sees the shift paths alone, and leave the
# gates' SE pins free: OpenSTA passes no rising edge through a clock gate
# whose SE is held at 1, and the gates are open in shift either way
if {$mode eq "shift"} {
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  note "shift: [llength $scan_enables] flop SE pins held at 1 and the clock gates' SE pins left free, since OpenSTA stops the rising edge at a clock gate with SE held at 1"
}
if {$spef eq "" || ![file exists $spef]} {
  note "no SPEF for $corner, so parasitics are estimated from placement (estimate_parasitics -placement)"
  estimate_parasitics -placement
}
set clocks [lsort [lmap clock [all_clocks] {sta::get_name $clock}]]
if {$clocks ne {cfg_clk core_clk}} { stop "clocks are '$clocks', not cfg_clk and core_clk" }
foreach clock $clocks {
  if {![[sta::find_clock $clock] is_propagated]} { stop "$clock is not propagated" }
}

proc repeater {inst} { regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName] }
proc clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# Walk each tree from its port through buffers, inverters and clock gates.
# Each net carries the nearest clock gate above it, the buffer levels below
# that gate and the buffer levels below the port.
set block [ord::get_db_block]
set gate_info [dict create]
set sink_group [dict create]
set network {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { stop "no net on the $clock port" }
  set queue [list [list [$port getNet] "" 0 0]]
  set seen {}
  set names {}
  set repeaters 0
  set gates 0
  set widest {0 ""}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate below depth
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    lappend names [$net getName]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        incr repeaters
        set next [list $gate [expr {$below + 1}] [expr {$depth + 1}]]
      } elseif {[clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        dict set gate_info [$inst getName] [dict create clock $clock parent $gate levels_above $depth]
        set next [list [$inst getName] 0 $depth]
      } else {
        dict set sink_group $iterm [list $gate $below $depth]
        continue
      }
      lappend network [list [$inst getName] [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] {*}$next] }
      }
    }
    if {$loads > [lindex $widest 0]} { set widest [list $loads [$net getName]] }
  }
  dict set tree $clock [dict create nets $names handles [dict keys $seen] repeaters $repeaters gates $gates widest $widest]
  note [format "%s tree: %d nets, %d buffers and inverters, %d clock gates, widest net %s with %d loads" \
    $clock [llength $names] $repeaters $gates [lindex $widest 1] [lindex $widest 0]]
  if {$repeaters == 0} { stop "$clock has no tree: no buffer or inverter between its port and the registers" }
  if {[lindex $widest 0] > $max_fanout} {
    stop "$clock has no tree: [lindex $widest 1] drives [lindex $widest 0] loads, more than $max_fanout"
  }
}

# Output of a report command, or a stop on its error
proc captured {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$code} { stop "[lindex $args 0]: $message" }
  return $text
}

# Every clock net annotated from the SPEF
if {[string match SPEF* $parasitics]} {
  set clock_nets {}
  foreach clock $clocks {
    foreach net [dict get $tree $clock handles] { dict set clock_nets $net 1 }
  }
  set annotation [captured report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "report_parasitic_annotation not understood"
  }
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^ +(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && [dict exists $clock_nets [sta::sta_to_db_net $net]]} { lappend missing $name }
  }
  if {[llength $missing]} { stop "[llength $missing] clock drivers without parasitics in $spef: [lrange $missing 0 4]" }
  note "$unannotated drivers without parasitics, none of them on a clock net"
}

# Extra constraints for a what-if run
if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
  note "extra constraints from $::env(CLOCK_EXTRA_SDC)"
  read_sdc $::env(CLOCK_EXTRA_SDC)
}

# Latency of the rising edge at every register clock pin, late, with the
# mode's derates
set latencies [dict create]
set no_rise [dict create]
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set reaching [lmap clock [get_property $pin clocks] {sta::get_name $clock}]
  if {[llength $reaching] != 1} {
    lappend unclocked "[get_full_name $pin]:[join $reaching +]"
    continue
  }
  set kind [expr {[string match fakeram* [[[$pin instance] cell] name]] ? "sram" : "flop"}]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    dict lappend no_rise $reaching [get_full_name $pin]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set place [expr {[dict exists $sink_group $iterm] ? [dict get $sink_group $iterm] : {? 0 0}}]
  dict lappend latencies $reaching [list [get_full_name $pin] $kind $arrival {*}$place [get_full_name [$pin instance]]]
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins not reached by exactly one clock: [lrange $unclocked 0 4]"
}

# Latency and skew as OpenSTA reports them
set latency_report [captured report_clock_latency -digits 3]
set skew_report(setup) [captured report_clock_skew -setup -digits 3]
set skew_report(hold) [captured report_clock_skew -hold -digits 3]
puts $latency_report
puts $skew_report(setup)
puts $skew_report(hold)

# The 'rise -> rise' latency of one clock from report_clock_latency, as {min max}
proc reported_latency {report clock} {
  set inside 0
  set rising 0
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} { set inside [expr {$name eq $clock}]; set rising 0; continue }
    if {$inside && [regexp {^rise -> rise} $line]} { set rising 1; continue }
    if {$inside && $rising && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
      return [list $low $high]
    }
  }
  return {}
}

# The skew of one clock from report_clock_skew, as {skew source target}
proc reported_skew {report clock check} {
  set inside 0
  set source ""
  set target ""
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} { set inside [expr {$name eq $clock}]; continue }
    if {!$inside} continue
    regexp {source latency (\S+)} $line -> source
    regexp {target latency (\S+)} $line -> target
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew\$" $line -> skew]} { return [list $skew $source $target] }
  }
  return {}
}

# Clock-tree pins: every pin on a net of the tree
proc tree_pins {nets} {
  set pins {}
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} { lappend pins $pin }
    }
  }
  return $pins
}

set limits $::clock_report::limits
if {[llength $limits] == 0} {
  note "clock slew is not limited by the constraints of $mode (no set_max_transition on a clock or the design), so it is not checked"
}

set summary {}
foreach clock $clocks {
  if {![dict exists $latencies $clock]} { stop "$clock reaches no register clock pin with a rising edge" }

  # A register that sees only the falling edge has no timing checks on its
  # active edge, so it counts as a failure, not as a sink with no latency
  set blocked [expr {[dict exists $no_rise $clock] ? [dict get $no_rise $clock] : {}}]
  if {[llength $blocked]} {
    lappend failures "$clock: the rising edge reaches [llength $blocked] register clock pins not at all ([lrange $blocked 0 1])"
  }
  set sinks [dict get $latencies $clock]
  set times [lmap sink $sinks {lindex $sink 2}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set first [lindex [lsort -real -index 2 $sinks] 0]
  set last [lindex [lsort -real -index 2 $sinks] end]
  set srams [lsearch -all -inline -index 1 $sinks sram]
  set flops [expr {[llength $sinks] - [llength $srams]}]

  # Cross-check the latest arrival against report_clock_latency
  set reported [reported_latency $latency_report $clock]
  if {[llength $reported] != 2} { stop "report_clock_latency gives no rise latency for $clock" }
  if {abs([lindex $reported 1] - $high) > 0.01} {
    stop [format "%s latest arrival %.3f ps, report_clock_latency says %.3f ps" $clock $high [lindex $reported 1]]
  }
  foreach check {setup hold} {
    lassign [reported_skew $skew_report($check) $clock $check] local($check) local_source($check) local_target($check)
    if {$local($check) eq ""} { stop "report_clock_skew -$check gives no skew for $clock" }
  }

  # Slew at every clock-tree pin against the constraints' limits
  set slew_limit {}
  foreach limit $limits {
    lassign $limit limited rise_fall value
    if {$limited ne "*" && $limited ne $clock} continue
    foreach edge {rise fall} {
      if {[string match *$edge* $rise_fall] || $rise_fall eq "rise_fall"} {
        if {![dict exists $slew_limit $edge] || $value < [dict get $slew_limit $edge]} { dict set slew_limit $edge $value }
      }
    }
  }
  set worst_slew 0.0
  set worst_pin ""
  set over {}
  set tree_pin_count 0
  if {[dict size $slew_limit]} {
    foreach pin [tree_pins [dict get $tree $clock nets]] {
      incr tree_pin_count
      set worst_edge ""
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
        if {[dict exists $slew_limit $edge] && $slew > [dict get $slew_limit $edge]} {
          if {$worst_edge eq "" || $slew > [lindex $worst_edge 1]} { set worst_edge [list $edge $slew] }
        }
      }
      if {$worst_edge ne ""} { lappend over [format "%s %s %.1f" [get_full_name $pin] {*}$worst_edge] }
    }
    set over [lsort -real -decreasing -index 2 $over]
    note [format "%s slew: worst %.1f ps at %s over %d tree pins, limit %s, %d over" $clock $worst_slew $worst_pin \
      $tree_pin_count $slew_limit [llength $over]]
    if {[llength $over]} {
      lappend failures "$clock: [llength $over] clock-tree pins over the max transition ([lrange $over 0 2])"
    }
  }

  note [format "%s: %d sinks with a rising edge (%d flops, %d SRAMs), %d without, latency %.1f / %.1f / %.1f ps, global skew %.1f ps, local skew %s / %s ps" \
    $clock [llength $sinks] $flops [llength $srams] [llength $blocked] $low $mean $high [expr {$high - $low}] $local(setup) $local(hold)]
  dict set summary $clock [dict create sinks [llength $sinks] flops $flops srams $srams no_rise [llength $blocked] \
    latency_min $low latency_mean $mean latency_max $high earliest_early [lindex $reported 0] \
    min_pin [lindex $first 0] max_pin [lindex $last 0] global_skew [expr {$high - $low}] \
    local_skew_setup $local(setup) local_skew_hold $local(hold) \
    local_setup_pins [list $local_source(setup) $local_target(setup)] local_hold_pins [list $local_source(hold) $local_target(hold)] \
    tree_nets [llength [dict get $tree $clock nets]] tree_repeaters [dict get $tree $clock repeaters] \
    tree_gates [dict get $tree $clock gates] widest_net [dict get $tree $clock widest] \
    slew_limit $slew_limit slew_pins $tree_pin_count slew_worst $worst_slew slew_worst_pin $worst_pin \
    slew_over_count [llength $over] slew_over [lrange $over 0 49]]
}

# Group the sinks by the nearest clock gate above them. A sink whose clock
# passes a cell that is neither a repeater nor a clock gate goes in a group
# of its own, '?'.
set gate_pins [dict create]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  dict set gate_pins [$inst getName] [list $pin [[$inst getMaster] getName]]
}
note "[dict size $gate_pins] clock gates (ICG* cells) in the netlist"
set members [dict create]
foreach clock $clocks {
  foreach sink [dict get $latencies $clock] {
    lassign $sink name kind arrival gate below depth
    dict lappend members [list $clock $gate] [list $arrival $below $depth]
  }
}
set groups {}
foreach clock $clocks {
  set keys [list [list $clock ""]]
  dict for {gate info} $gate_info {
    if {[dict get $info clock] eq $clock} { lappend keys [list $clock $gate] }
  }
  if {[dict exists $members [list $clock ?]]} { lappend keys [list $clock ?] }
  foreach key [lsort -index 1 $keys] {
    set gate [lindex $key 1]
    set label [expr {$gate eq "" ? "ungated" : $gate eq "?" ? "through other cells" : [string map {\\ {}} $gate]}]
    set group [dict create clock $clock gate [string map {\\ {}} $gate] sinks 0]
    if {$gate ni {"" ?}} {
      if {![dict exists $gate_pins $gate]} { stop "clock gate $gate of the $clock tree has no CLK pin in the timing graph" }
      lassign [dict get $gate_pins $gate] pin cell
      dict set group cell $cell
      dict set group parent [string map {\\ {}} [dict get $gate_info $gate parent]]
      dict set group levels_above [dict get $gate_info $gate levels_above]
      dict set group gate_arrival [get_property $pin arrival_max_rise]
    }
    if {[dict exists $members $key]} {
      set entries [dict get $members $key]
      set times [lmap entry $entries {lindex $entry 0}]
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set column [expr {$gate eq "" ? 2 : 1}]
      dict set group sinks [llength $times]
      dict set group latency_min $low
      dict set group latency_mean $mean
      dict set group latency_max $high
      dict set group skew [expr {$high - $low}]
      dict set group levels_below [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry $column}]]
    }
    lappend groups $group
    if {[dict get $group sinks]} {
      note [format "%s %s: %d sinks, latency %.1f / %.1f / %.1f ps, skew %.1f ps" $clock $label \
        [dict get $group sinks] [dict get $group latency_min] [dict get $group latency_mean] \
        [dict get $group latency_max] [dict get $group skew]]
    } else {
      note "$clock $label: no sink of its own"
    }
  }
}
dict for {gate data} $gate_pins {
  if {![dict exists $gate_info $gate]} {
    set label [string map {\\ {}} $gate]
    lappend groups [dict create clock "" gate $label cell [lindex $data 1] sinks 0]
    note "clock gate $label is on no clock tree walked from a clock port"
  }
}

# Port registers: the registers at the far end of every clocked path from an
# input or to an output. Reset pins have no clock, so they are left out.
set registers [dict create]
foreach clock $clocks {
  foreach sink [dict get $latencies $clock] {
    dict set registers [lindex $sink 6] [list $clock [lindex $sink 2]]
  }
}
set inputs [lmap port [all_inputs] { if {[get_name $port] in $clocks} continue; set port }]
set port_registers [dict create]
set path_count 0
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  incr path_count
  if {[get_property $path startpoint_clock] in {NULL ""}} continue
  set name [get_full_name [[get_property $path endpoint] instance]]
  if {[dict exists $registers $name]} { dict lappend port_registers $name input }
}
set path_limit 100
set per_output [dict create]
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count $path_limit -unique_paths_to_endpoint] {
  incr path_count
  set output [get_full_name [get_property $path endpoint]]
  dict incr per_output $output
  if {[dict get $per_output $output] >= $path_limit} { stop "$output ends $path_limit or more paths, so its port registers are not all found" }
  if {[get_property $path endpoint_clock] in {NULL ""}} continue
  set name [get_full_name [[get_property $path startpoint] instance]]
  if {[dict exists $registers $name]} { dict lappend port_registers $name output }
}
note "[dict size $port_registers] port registers at the ends of $path_count port paths"
foreach clock $clocks {
  set ports {}
  dict for {name sides} $port_registers {
    lassign [dict get $registers $name] reaching arrival
    if {$reaching eq $clock} { lappend ports [list $name [lsort -unique $sides] $arrival] }
  }
  dict set summary $clock port_registers [lsort -index 0 $ports]
  if {[llength $ports]} {
    set times [lmap port $ports {lindex $port 2}]
    set mean [dict get $summary $clock latency_mean]
    note [format "%s: %d port registers, latency %.1f to %.1f ps, %+.1f to %+.1f ps from the mean of %.1f ps" $clock \
      [llength $ports] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] $mean]
  }
}

# Result for the summary
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\"" }
proc json_number {value} {
  if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
    stop "'$value' is not a finite number"
  }
  format %.3f $value
}
proc json_field {data key kind} {
  if {![dict exists $data $key] || [dict get $data $key] eq ""} { return "\"$key\": null" }
  set value [dict get $data $key]
  switch $kind {
    string { return "\"$key\": [json_string $value]" }
    integer { return "\"$key\": $value" }
    number { return "\"$key\": [json_number $value]" }
  }
}
set out [open $result.tmp w]
puts $out "{"
puts $out "  \"database\": [json_string $database],"
puts $out "  \"mode\": [json_string $mode],"
puts $out "  \"corner\": [json_string $corner],"
puts $out "  \"parasitics\": [json_string $parasitics],"
puts $out "  \"slew_limited\": [expr {[llength $limits] ? "true" : "false"}],"
puts $out "  \"failures\": \[[join [lmap failure $failures {json_string $failure}] ", "]\],"
puts $out "  \"clocks\": {"
set entries {}
dict for {clock data} $summary {
  set fields {}
  foreach key {sinks flops no_rise tree_nets tree_repeaters tree_gates slew_pins slew_over_count} {
    lappend fields "\"$key\": [dict get $data $key]"
  }
  foreach key {latency_min latency_mean latency_max earliest_early global_skew local_skew_setup local_skew_hold slew_worst} {
    lappend fields "\"$key\": [json_number [dict get $data $key]]"
  }
  foreach key {min_pin max_pin slew_worst_pin} {
    lappend fields "\"$key\": [json_string [dict get $data $key]]"
  }
  foreach key {local_setup_pins local_hold_pins} {
    lappend fields "\"$key\": \[[join [lmap pin [dict get $data $key] {json_string $pin}] ", "]\]"
  }
  lassign [dict get $data widest_net] loads name
  lappend fields "\"widest_net\": {\"name\": [json_string $name], \"loads\": $loads}"
  lappend fields "\"slew_limit\": {[join [lmap {edge value} [dict get $data slew_limit] {format "\"%s\": %s" $edge [json_number $value]}] ", "]}"
  lappend fields "\"slew_over\": \[[join [lmap item [dict get $data slew_over] {json_string $item}] ", "]\]"
  lappend fields "\"srams\": \[[join [lmap sram [dict get $data srams] {format "{\"pin\": %s, \"latency\": %s}" [json_string [lindex $sram 0]] [json_number [lindex $sram 2]]}] ", "]\]"
  lappend fields "\"port_registers\": \[[join [lmap port [dict get $data port_registers] {format "{\"name\": %s, \"paths\": %s, \"latency\": %s}" [json_string [lindex $port 0]] [json_string [join [lindex $port 1] +]] [json_number [lindex $port 2]]}] ", "]\]"
  lappend entries "    [json_string $clock]: {[join $fields ", "]}"
}
puts $out [join $entries ",\n"]
puts $out "  },"
set entries {}
foreach group $groups {
  set fields {}
  foreach {key kind} {clock string gate string cell string parent string levels_above integer levels_below integer
                      gate_arrival number sinks integer latency_min number latency_mean number latency_max number skew number} {
    lappend fields [json_field $group $key $kind]
  }
  lappend entries "    {[join $fields ", "]}"
}
puts $out "  \"gate_groups\": \[\n[join $entries ",\n"]\n  \],"
puts $out "  \"network\": \[[join [lmap item $network {format "\[%s, %s\]" [json_string [lindex $item 0]] [json_string [lindex $item 1]]}] ", "]\]"
puts $out "}"
close $out
file rename -force $result.tmp $result

if {[llength $failures]} {
  foreach failure $failures { puts "clock_report: FAIL  $failure" }
  exit 1
}
note "done, $result written"
