# fulmar_rzf SATURATION ECO: checks of the routed database, extraction and
# final views

set out_dir $::env(SAT_DIR)
read_db $out_dir/12_saturation.odb
set ::flow_corners {slow typ fast}
source flow/tech.tcl
source flow/hold.tcl
source flow/saturation_procs.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
file mkdir $out_dir/reports
set block [ord::get_db_block]

proc read_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
  return $lines
}

# Every changed net with two pins or more has a wire
set changed [read_lines $out_dir/changed_nets.txt]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "saturation_final: changed net $name is gone" }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "saturation_final: changed net $name has no wire"
  }
}
puts "saturation_final: [llength $changed] changed nets, each with a wire"

# Write the views before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_verilog $out_dir/final.v
write_def $out_dir/final.def

# Nets whose wires differ from release 1.1's
puts [exec python3 flow/saturation_rerouted.py $out_dir/start.def $out_dir/final.def \
  $out_dir/changed_nets.txt $out_dir/reports/saturation_rerouted.txt]

# The kit's LEFs carry no antenna rules; the report is kept as the base's is
check_antennas -report_file $out_dir/reports/saturation_antennas.txt

# Extract with the platform's rules; the kit has one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $::flow_corners { read_spef -corner $corner $out_dir/final.spef }

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $out_dir/reports/final_worst_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out_dir/reports/final_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/final_electrical.txt
report_design_area
report_corner_slack "saturation final"

# Hold at the endpoints of the new paths, at each corner
foreach name [read_lines $out_dir/new_endpoints.txt] {
  puts [format "saturation_final: hold at %s: %s" $name \
    [join [lmap corner $::flow_corners {format "%s %.1f ps" $corner [pin_hold_slack [get_pins $name] $corner]}] ", "]]
}
set setup [sta::worst_slack -max -corner slow]
set hold [tcl::mathfunc::min {*}[lmap corner $::flow_corners {sta::worst_slack -min -corner $corner}]]
puts [format "saturation_final: setup %.1f ps at SS against a goal of +5.0, hold %.1f ps at worst against +6.0 (flow constraints, all modes together)" \
  [expr {$setup * 1.0}] [expr {$hold * 1.0}]]
foreach line [read_lines $out_dir/cells_added.txt] { puts "saturation_final: cells added: $line" }
