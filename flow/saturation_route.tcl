# fulmar_rzf SATURATION ECO: detailed routing on the whole die
#
# Runs in an OpenROAD session of its own that reads the placed database
# afresh: a second detailed_route in one session starts from the first
# one's routes and markers, which is what left eco_b's shorts in place.
# The changed nets have no wire and new guides; every other net keeps its
# wire and its guides from release 1.1. The router's first three passes
# route only nets without wires and the later ones take up any net near a
# marker, so untouched wires next to the new ones may move.
#
# The nets of the pins listed in route/take_up.txt lose their wires before
# routing. make starts the list from flow/saturation_take_up.txt; a stop
# on a pin without access point (DRT-1231), on a net whose wire the router
# kept, makes it add that pin and run a new session.

set out_dir $::env(SAT_DIR)
read_db $out_dir/11_saturation_place.odb
source flow/tech.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
file mkdir $out_dir/reports $out_dir/route
set block [ord::get_db_block]

if {[file exists $out_dir/route/take_up.txt]} {
  set file [open $out_dir/route/take_up.txt]
  foreach pin [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "saturation_route: no cell for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "saturation_route: no net on pin $pin" }
    set net [$iterm getNet]
    puts "saturation_route: wire taken off [$net getName], the net of $pin"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $file
}

set_thread_count $::env(ROUTE_CORES)
detailed_route -output_drc $out_dir/reports/saturation_route_drc.rpt \
  -droute_end_iter $::env(SAT_ROUTE_PASSES) -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "saturation_route: $violations violations after routing"
if {$violations} {
  write_db $out_dir/route/violations.odb
  error "saturation_route: $violations violations remain, see $out_dir/reports/saturation_route_drc.rpt"
}
write_db $out_dir/12_saturation.odb
