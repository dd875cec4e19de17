# fulmar_rzf SATURATION ECO: extraction and final views

set out_dir $::env(SAT_DIR)
read_db $out_dir/12_saturation.odb
set ::flow_corners {slow typ fast}
source flow/tech.tcl
source flow/hold.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
file mkdir $out_dir/reports

# Write the views before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_verilog $out_dir/final.v
write_def $out_dir/final.def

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
