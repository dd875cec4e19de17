# fulmar_rzf scan order along the clock trees
proc tree_order_visit {net cursor_var order_var} {
  upvar $cursor_var cursor
  upvar $order_var order
  set children {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {[string match SDFH* [$master getName]]} {
      lappend flops [list $inst $x $y]
    } elseif {[string match ICG* [$master getName]]} {
      lappend children [list [[$inst findITerm GCLK] getNet] $x $y]
    } elseif {[$inst findITerm Y] ne "NULL"} {
      lappend children [list [[$inst findITerm Y] getNet] $x $y]
    }
  }
  # flops of this net first, nearest first, then the branches nearest first
  foreach list_name {flops children} {
    set items [set $list_name]
    while {[llength $items]} {
      lassign $cursor cx cy
      set best 0; set best_distance -1
      set index 0
      foreach item $items {
        set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
      }
      set item [lindex $items $best]
      set items [lreplace $items $best $best]
      set cursor [lrange $item 1 2]
      if {$list_name eq "flops"} {
        lappend order [lindex $item 0]
      } elseif {[lindex $item 0] ne "NULL"} {
        tree_order_visit [lindex $item 0] cursor order
      }
    }
  }
}

proc tree_order {root_net} {
  set cursor [list 0 0]
  set order {}
  tree_order_visit $root_net cursor order
  return $order
}

proc is_first_stage {inst} { string match *sync*stage1* [$inst getName] }

proc keep_sync_off_end {order} {
  set end [expr {[llength $order] - 1}]
  while {[is_first_stage [lindex $order $end]]} { incr end -1 }
  if {$end != [llength $order] - 1} {
    set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
  }
  return $order
}

# Remove buffers left without a load by the new order
proc remove_unloaded_buffers {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unloaded_buffers $input
    return
  }
}

proc restitch_chains {record_file} {
  set block [ord::get_db_block]
  set core [tree_order [$block findNet core_clk_tree]]
  set cfg [tree_order [$block findNet cfg_clk_tree]]

  # every flop of the old chains must be in the new order, once
  set old 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr old }
  }
  if {$old != [llength $core] + [llength $cfg] || [llength [lsort -unique [concat $core $cfg]]] != $old} {
    error "restitch: $old scan flops, but the trees reach [llength $core] on core_clk and [llength $cfg] on cfg_clk"
  }

  # cut the core_clk order into seven chains of equal length
  set chains {}
  set count [llength $core]
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [keep_sync_off_end [lrange $core [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]]
  }
  lappend chains [keep_sync_off_end $cfg]

  # take every scan input and scan output buffer off its old net
  set old_nets {}
  foreach order $chains {
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    set input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
  }
  set removed [llength [$block getInsts]]
  foreach net [lsort -unique $old_nets] { remove_unloaded_buffers $net }
  set removed [expr {$removed - [llength [$block getInsts]]}]

  # connect the new order
  set links 0
  set record [open $record_file w]
  puts $record "{"
  for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]
    set net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_link$index"]
        [$inst findITerm QN] connect $net
      }
      incr index
      incr links
    }
    [[$block findInst "scan_out_buffer_$chain"] findITerm A] connect $net
    set names {}
    foreach inst $order { lappend names "\"[string map {\\ \\\\} [$inst getName]]\"" }
    puts $record "  \"$chain\": {\"clock\": \"[expr {$chain < 7 ? "core_clk" : "cfg_clk"}]\", \"length\": [llength $order], \"flops\": \[[join $names ", "]\]}[expr {$chain < 7 ? "," : ""}]"
    puts "restitch: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
  }
  puts $record "}"
  close $record
  puts "restitch: $links flops in 8 chains in clock-tree order, $removed unloaded buffers removed"
}
