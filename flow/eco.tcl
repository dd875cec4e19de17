# fulmar_rzf timing ECO on the routed database

read_db build/flow/10_route.odb
set ::flow_corners {slow typ fast}
source flow/tech.tcl
source flow/hold.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
file mkdir build/flow/reports
set block [ord::get_db_block]

# Rename each net that shares its name with an instance. The SPEF name map
# gives both the same name, and the reader then takes the net's nodes for
# pins of the instance.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    puts "eco: net $name renamed ${name}_net, the name of an instance"
  }
}

# Extract with the platform's rules, one set for every corner. The extractor
# reorders every wire in place and drops the router's patches, and
# detailed_route then reads the reordered wires as broken routing (run eco_a).
# Each wire is therefore copied to the net's global wire first and put back.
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

# List the pins of a net
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# Time on extracted wires
extract_keeping_wires build/flow/eco_start.spef
report_corner_slack "eco: start"
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > build/flow/reports/eco_start_hold.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > build/flow/reports/eco_start_setup.txt

# Speed up the cells of every path that misses setup by the margin, and
# strengthen the driver of every pin over the Liberty slew limit, by
# swapping LVT cells for their SLVT twins. A twin has the same outline and
# pins, so the routing stays as it is. Rerouting after added buffers left
# 234 shorts that the router never cleared (run eco_b), so the ECO makes no
# change that needs a wire.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]]} { return "" }
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
  return $twin
}
proc swap_to_slvt {inst} {
  set twin [slvt_twin $inst]
  if {$twin eq ""} { return 0 }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
  return 1
}

set swapped 0
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
               -slack_max $::env(ECO_SETUP_MARGIN)]
  if {[llength $paths] == 0} break
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      incr swapped [swap_to_slvt [$iterm getInst]]
    }
  }
  puts "eco: setup round $round, [llength $paths] endpoints under $::env(ECO_SETUP_MARGIN) ps, [expr {$swapped - $before}] cells swapped"
  if {$swapped == $before} break
}

# Strengthen the driver of every pin over the slew limit at SS
utl::teeStringBegin
report_check_types -max_slew -corner slow -violators -digits 1
set report [utl::teeStringEnd]
set drivers [dict create]
set near 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} continue
  incr near
  foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm ne "NULL"} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
}
set slew_swaps 0
dict for {name inst} $drivers { incr slew_swaps [swap_to_slvt $inst] }
puts "eco: $near pins over the slew limit at SS, $slew_swaps drivers swapped"
incr swapped $slew_swaps

# Report the result
report_corner_slack "eco: end"
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/eco_end_electrical.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > build/flow/reports/eco_end_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > build/flow/reports/eco_end_hold.txt
puts "eco: $swapped cells swapped to SLVT, no cell added or moved, no wire changed"

write_db build/flow/11_eco.odb
