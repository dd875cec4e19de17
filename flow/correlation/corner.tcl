# fulmar_rzf timing at one corner, estimated or extracted

set corner $::env(CORR_CORNER)
set source $::env(CORR_SOURCE)
set out $::env(CORR_OUT)
set tag [dict get {slow SS typical TT fast FF} $corner]
file mkdir $out
proc note {message} { puts "correlation: $message"; flush stdout }
proc stop {message} { puts "correlation: FAIL  $message"; exit 1 }
if {$source ni {estimate spef}} { stop "source '$source' is neither estimate nor spef" }
if {![file readable $::env(CORR_DB)]} { stop "$::env(CORR_DB) can't be read" }

read_db $::env(CORR_DB)
note "$::env(CORR_DB), corner $corner, parasitics from $source"

# Load this corner alone, because OpenSTA mixes clock latencies of several
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5

# Scale the routing layers' RC for a trial of new factors
if {[info exists ::env(CORR_RC_SCALE)]} {
  lassign $::env(CORR_RC_SCALE) c_scale r_scale
  set handle [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
    }
  }
  close $handle
  note "layer RC on M2 to M7 scaled by $c_scale (C) and $r_scale (R)"
}

set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# Widen the clock derates as the flow does while it repairs hold
if {[info exists ::env(CORR_HOLD_DERATE)] && $::env(CORR_HOLD_DERATE) ne ""} {
  source flow/hold.tcl
  hold_clock_derate $::env(CORR_HOLD_DERATE)
  note "clock derates widened by $::env(CORR_HOLD_DERATE) on each side"
}

# Build the parasitics
set start [clock seconds]
if {$source eq "spef"} {
  read_spef -corner $corner $::env(CORR_SPEF)
  note "read_spef $::env(CORR_SPEF) in [expr {[clock seconds] - $start}] s"
} else {
  if {[info exists ::env(CORR_REROUTE)] && $::env(CORR_REROUTE)} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock M4-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    pin_access
    global_route -congestion_iterations 50
    note "pin_access and global_route again in [expr {[clock seconds] - $start}] s"
  }
  set spef_args {}
  if {[info exists ::env(CORR_WRITE_SPEF)]} { set spef_args [list -spef_file $::env(CORR_WRITE_SPEF)] }
  if {[catch {estimate_parasitics -global_routing {*}$spef_args} message]} {
    stop "estimate_parasitics -global_routing: $message"
  }
  note "estimate_parasitics -global_routing in [expr {[clock seconds] - $start}] s"
}

# Report worst slacks and near-critical endpoint counts
set start [clock seconds]
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -digits 2 > $out/setup_end.rpt
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -digits 2 > $out/hold_end.rpt
set summary [open $out/summary.tsv w]
puts $summary [join [list corner source setup_wns setup_tns hold_wns hold_tns] \t]
puts $summary [join [list $tag $source \
  [format %.2f [sta::worst_slack -max]] [format %.2f [sta::total_negative_slack -max]] \
  [format %.2f [sta::worst_slack -min]] [format %.2f [sta::total_negative_slack -min]]] \t]
close $summary
note [format "setup WNS %.2f ps, hold WNS %.2f ps (%d s)" [sta::worst_slack -max] \
  [sta::worst_slack -min] [expr {[clock seconds] - $start}]]

# Expand the paths to the chosen endpoints with their clock trees
proc expand_paths {side list_file report} {
  set pins {}
  set missing 0
  set handle [open $list_file]
  foreach name [split [string trim [read $handle]] \n] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { incr missing } else { lappend pins $pin }
  }
  close $handle
  note "$side: [llength $pins] endpoints from $list_file, $missing not found"
  set stream [open $report w]
  close $stream
  foreach pin $pins {
    report_checks -path_delay $side -to $pin -format full_clock_expanded -group_path_count 1 \
      -endpoint_path_count 1 -digits 3 >> $report
  }
}

# Pick the worst endpoints here when no list is given
proc pick_endpoints {side count list_file} {
  set stream [open $list_file w]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    puts $stream [get_full_name [get_property $path_end endpoint]]
  }
  close $stream
}
set start [clock seconds]
foreach side {min max} {
  set list_variable CORR_[string toupper $side]_LIST
  set pick_variable CORR_[string toupper $side]_PICK
  if {[info exists ::env($list_variable)]} {
    set list_file $::env($list_variable)
  } elseif {[info exists ::env($pick_variable)]} {
    set list_file $out/${side}_endpoints.txt
    pick_endpoints $side $::env($pick_variable) $list_file
  } else {
    continue
  }
  if {![file exists $list_file]} { stop "no endpoint list $list_file" }
  expand_paths $side $list_file $out/${side}_paths.rpt
}
note "paths expanded in [expr {[clock seconds] - $start}] s"

note "done"
