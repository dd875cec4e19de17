# fulmar_rzf SATURATION ECO: detailed routing of one box

set box_dir $::env(SAT_BOX_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $box_dir/box.def
read_guides $box_dir/box.guide
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Stop after eleven passes. Markers on nets the router may move were gone
# by the fourth pass in the trial boxes; later passes only revisit the held
# wires at the box's edge, whose markers belong to the cut.
set_thread_count $::env(ROUTE_CORES)
detailed_route -output_drc $box_dir/route_drc.rpt -droute_end_iter 10 -drc_report_iter_step 1 -verbose 1
puts "route: [detailed_route_num_drvs] violations"
write_def $box_dir/routed.def
