# fulmar_rzf hold delays at the pins

# Give each scan input and SRAM input that misses hold by more than margin
# its own chain of delay buffers, placed at the pin. Neighbouring flops of a
# chain often sit on different gated branches, and the SRAM pins need about
# 50 ps at every corner; repair_timing would place its buffers at the driver
# and take hours over thousands of scan inputs.
proc add_pin_delays {margin tag} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set at_sram [[[$iterm getInst] getMaster] isBlock]
    if {![string match */SI $name] && !$at_sram} continue
    set stages [expr {min(6, int(ceil(($margin - [get_property $path slack]) / 12.0)))}]
    lappend pins $iterm $stages
  }
  set inserted 0
  foreach {iterm stages} $pins {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $buffer_master "${tag}_hold_buffer_$inserted"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "${tag}_hold_net_$inserted"]
      [$buffer findITerm Y] connect $net
      incr inserted
    }
    $iterm connect $net
  }
  puts "$tag: [expr {[llength $pins] / 2}] scan and SRAM inputs got $inserted delay buffers at the pin"
}

# Print setup and hold slack at every corner of the session
proc report_corner_slack {tag} {
  foreach name $::flow_corners {
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $tag $name \
      [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
      [sta::worst_slack -min -corner $name] [sta::total_negative_slack -min -corner $name]]
  }
}

# Widen the clock derates by extra on each side while hold is repaired. The
# global route's clock wires err in proportion to the clock path that a
# launch and a capture do not share, so the margin grows with that path
# instead of being one figure for every endpoint: two flops on one leaf net
# get almost none, a port or a path between gated branches gets the most.
proc hold_clock_derate {extra} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early -clock $type [expr {0.95 - $extra}]
    set_timing_derate -late -clock $type [expr {1.05 + $extra}]
  }
}
