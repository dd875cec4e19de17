# fulmar_rzf scan enable report: setup and hold from scan_en to every SE pin
# of the scan flops and clock gates, in the shift mode, at one corner a session

set database $::env(SCAN_ENABLE_DB)
set corner $::env(SCAN_ENABLE_CORNER)
set spef [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : ""}]
set sdc [expr {[info exists ::env(SCAN_ENABLE_SDC)] && $::env(SCAN_ENABLE_SDC) ne "" ? $::env(SCAN_ENABLE_SDC) : "constraints/shift.sdc"}]
set failures 0

proc note {message} { puts "scan_enable: $message" }
proc fail {message} {
  puts "scan_enable: FAIL  $message"
  incr ::failures
}
proc stop {message} {
  puts "scan_enable: FAIL  $message"
  exit 1
}

foreach file [list $database $sdc] {
  if {![file readable $file]} { stop "$file can't be read" }
}
if {$corner ni {slow typ fast}} { stop "corner '$corner' is not slow, typ or fast" }
read_db $database

# Define this corner alone, as sign-off times one corner at a time
set ::flow_corners [list $corner]
source flow/tech.tcl
set tag [dict get {slow SS typ TT fast FF} $corner]
if {$spef eq "" || ![file readable $spef]} { stop "no extracted parasitics for $database ('$spef')" }
if {[catch {read_spef -corner $corner $spef} message]} { stop "read_spef $spef: $message" }
set ::clock_tree_built 1
read_sdc $sdc
note "$database, corner $corner ($tag), constraints $sdc, parasitics $spef"

# The SE pins of every scan flop and clock gate
set se_pins {}
foreach pattern {SDFH* ICG*} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $pattern" *] -filter "name == SE"] {
    lappend se_pins $pin
  }
}
if {![llength $se_pins]} { stop "no SE pin of a scan flop or clock gate" }
set port [get_ports scan_en]
foreach pin $se_pins {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    fail "[get_full_name $pin] is held at [sta::pin_sim_logic_value $pin] by the constraints"
  }
}

# Worst path to each SE pin, both launch clocks. A path under the crossings'
# max delay is counted apart from the checks of the pin's own clock.
foreach side {max min} {
  set role [expr {$side eq "max" ? "setup" : "hold"}]
  set found [sta::find_timing_paths -from $port -to $se_pins -path_delay $side -corner $corner \
               -group_path_count 1000000 -endpoint_path_count 4]
  set reached {}
  set worst {}
  set settle {}
  foreach end $found {
    if {[$end is_unconstrained]} continue
    set pin [$end pin]
    set clock [sta::get_name [$end target_clk]]
    set kind [expr {[$end is_path_delay] ? "max_delay" : $role}]
    set slack [sta::time_sta_ui [$end slack]]
    if {$kind eq $role} { dict set reached [get_full_name $pin] 1 }
    set key "$clock $kind"
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $pin]]
    }
    if {$side eq "max" && $kind eq $role} {
      set points [sta::path_end_property $end points]
      set inside [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::path_property [lindex $points 0] arrival]}]
      if {![dict exists $settle $clock] || $inside > [lindex [dict get $settle $clock] 0]} {
        dict set settle $clock [list $inside [get_full_name $pin]]
      }
    }
  }
  set missing 0
  foreach pin $se_pins {
    if {[dict exists $reached [get_full_name $pin]]} continue
    incr missing
    if {$missing <= 10} { fail "$role: no timed path from scan_en to [get_full_name $pin]" }
  }
  if {$missing > 10} { fail "$role: [expr {$missing - 10}] more SE pins without a timed path" }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack pin
    lassign $key clock kind
    set line [format "%s %s, %s, worst slack %+.1f ps at %s" $tag $role $clock $slack $pin]
    if {$kind ne $role} { append line " (crossing max delay)" }
    if {$slack < 0} { fail $line } else { note $line }
  }
  if {$side eq "max"} {
    foreach clock [lsort [dict keys $settle]] {
      lassign [dict get $settle $clock] inside pin
      note [format "%s settling, %s, scan_en to its latest SE pin %.1f ps inside the block, at %s" $tag $clock $inside $pin]
    }
  }
}
note [format "%s: %d SE pins of scan flops and clock gates, %d failures" $tag [llength $se_pins] $::failures]
if {$::failures} { exit 1 }
