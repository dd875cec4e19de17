# fulmar_rzf SATURATION ECO procedures

# Database name of an RTL name, with its brackets escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Leaf nets of a clock tree that no clock gate feeds: every net below the
# port, through buffers and inverters, that reaches a flop's clock pin and
# drives no buffer, inverter or clock gate (a trunk net that feeds clock
# gates as well as flops is not a leaf)
proc ungated_leaves {port} {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set has_flop 0
    set has_branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[string match ICG* [$master getName]]} {
        set has_branch 1
      } elseif {[$master isSequential]} {
        set has_flop 1
      } elseif {[set output [[$iterm getInst] findITerm Y]] ne "NULL" && [$output getNet] ne "NULL"} {
        set has_branch 1
        lappend queue [$output getNet]
      }
    }
    if {$has_flop && !$has_branch} { lappend leaves $net }
  }
  return $leaves
}

# The item of a list of {item x y} nearest to a point
proc nearest {items x y} {
  set best ""
  set best_distance -1
  foreach item $items {
    lassign $item object ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $object
      set best_distance $distance
    }
  }
  return $best
}

# Hold slack of a pin at a corner, in ps
proc pin_hold_slack {pin corner} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1] 0]
  if {$path eq ""} { return 1e6 }
  get_property $path slack
}

# Location of an instance terminal, else its instance's centre
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return [inst_centre [$iterm getInst]] }
  list [expr {round($x)}] [expr {round($y)}]
}
