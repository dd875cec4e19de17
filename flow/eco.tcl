# fulmar_rzf timing ECO on the routed database

read_db build/flow/10_route.odb
source flow/tech.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
file mkdir build/flow/reports

# Time on extracted wires, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/eco_start.spef
foreach corner {slow fast} { read_spef -corner $corner build/flow/eco_start.spef }
proc slack_line {label} {
  puts [format "eco: %s WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}
slack_line "start:"
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > build/flow/reports/eco_start_hold.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > build/flow/reports/eco_start_setup.txt

# Note where every cell stands and what it is, then take the fill out
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted wires, then legalize the new and resized cells.
# The RTL's constants reach SRAM inputs and flops across the die from one
# tie cell each, so every load gets a tie cell of its own first.
global_route -start_incremental
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# Take the wires off every net of a new, moved or resized cell, so that the
# routers lay them again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the touched nets, then fill again
set_thread_count $::env(ROUTE_CORES)
detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file build/flow/reports/eco_antennas.txt
filler_placement [concat $::env(FILL_CELLS)]
check_placement -verbose
global_connect

write_db build/flow/11_eco.odb
