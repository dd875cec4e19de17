# fulmar_rzf global placement

read_db build/flow/4_scan.odb
source flow/tech.tcl
read_sdc constraints/func.sdc

# Fail on an endpoint or a port that the constraints leave untimed. Three
# findings are expected: the reset pins are asynchronous and have no input
# delay, so the first stages of their synchronizers count as unconstrained
# although set_max_delay times them, and SI pins stay open until the chains
# are stitched.
set report build/flow/logs/global_place_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks > $report
set open_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  set input [$inst findITerm SI]
  if {$input ne "NULL" && [$input getNet] eq "NULL"} { incr open_inputs }
}
set open_listed 0
set findings 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    puts "global_place: $heading"
    continue
  }
  set item [string trim $line]
  if {$item eq ""} continue
  if {[string match "*missing set_input_delay*" $heading] && $item in {core_rst_n cfg_rst_n}} continue
  if {[string match "*unconstrained endpoints*" $heading] && [string match */SI $item]} {
    incr open_listed
    continue
  }
  if {[string match "*unconstrained endpoints*" $heading]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
    set starts {}
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 4] {
      lappend starts [get_full_name [get_property $path startpoint]]
    }
    if {[llength $starts] > 0 && [llength [lsearch -all -inline -not $starts *_rst_n]] == 0} {
      puts "global_place: $item is timed from $starts by set_max_delay"
      continue
    }
  }
  puts "global_place: untimed $item"
  incr findings
}
close $file
puts "global_place: $open_listed SI pins untimed, $open_inputs open"
if {$open_listed > $open_inputs} { incr findings [expr {$open_listed - $open_inputs}] }
if {$findings > 0} { error "global_place: $findings untimed endpoints or ports" }

# Routing layers for the congestion estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Take out the synthesis buffers, which placement-aware repair replaces,
# then buffer the ports, so that every port sees one cell
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_design_area
puts "global_place: WNS [sta::worst_slack -max -corner slow] ps, TNS [sta::total_negative_slack -max -corner slow] ps at the slow corner"

# Supply the new buffers
global_connect

write_db build/flow/5_global_place.odb
