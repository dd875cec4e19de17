# SATURATION ECO taps on release 1.1's final database

read_db $::env(SAT_START_DB)
set block [ord::get_db_block]

# Index registers by their RTL names; the database escapes the brackets of
# hierarchical names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
  set dollar [string first "\$" $name]
  if {$dollar > 0} {
    dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}

proc register_of {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "saturation_taps: no register $name in the database"
  }
  return [dict get $registers $name]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "saturation_taps: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Read the requests: port bit kind group source
set requests {}
set file [open $::env(SAT_REQUESTS)]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5} {
    lappend requests $line
  } elseif {[string trim $line] != ""} {
    error "saturation_taps: unreadable request: $line"
  }
}
close $file
puts "saturation_taps: [llength $requests] tap bits requested"

# Place each group at the mean of its registers
set sums [dict create]
foreach request $requests {
  lassign $request port bit kind group source
  if {$kind == "reg"} {
    lassign [center_of [register_of $source]] x y
    dict update sums $group entry {
      if {![info exists entry]} { set entry {0 0 0} }
      lassign $entry sx sy count
      set entry [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
  }
}
set centers [dict create]
dict for {group entry} $sums {
  lassign $entry sx sy count
  dict set centers $group [list [expr {$sx / $count}] [expr {$sy / $count}]]
  puts [format "saturation_taps: group %s at (%.1f, %.1f) um, %d register taps" $group \
    [expr {$sx / $count / 1000.0}] [expr {$sy / $count / 1000.0}] $count]
}

# Every net of a buffer and inverter tree, with its polarity against the root
proc tree_nets {root_net root_polarity} {
  set found [list [list $root_net $root_polarity]]
  set queue [list [list $root_net $root_polarity]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "BUF*" $master]} {
        set next $polarity
      } elseif {[string match "INV*" $master]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          set entry [list [$output getNet] $next]
          lappend found $entry
          lappend queue $entry
        }
      }
    }
  }
  return $found
}

# The driver's place of a net
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center_of [$iterm getInst]]
    }
  }
  error "saturation_taps: net [$net getName] has no driver"
}

# Resolve each request; a register gives its QN net, which is inverted
set resolved [open $::env(SAT_RESOLVED) w]
set loads [open $::env(SAT_LOADS) w]
set trees [dict create]
foreach request $requests {
  lassign $request port bit kind group source
  switch $kind {
    reg {
      set net [pin_net [register_of $source] QN]
      set polarity 0
    }
    pin {
      lassign [split $source /] inst_name pin
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
      if {$inst == "NULL"} { error "saturation_taps: no instance $inst_name" }
      set net [pin_net $inst $pin]
      set polarity 1
    }
    tree {
      if {![dict exists $trees $source]} {
        dict set trees $source [tree_nets [pin_net [register_of $source] QN] 0]
        puts "saturation_taps: tree of $source has [llength [dict get $trees $source]] nets"
      }
      lassign [dict get $centers $group] cx cy
      set best ""
      foreach entry [dict get $trees $source] {
        lassign [driver_center [lindex $entry 0]] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best == "" || $distance < [lindex $best 0]} {
          set best [list $distance {*}$entry]
        }
      }
      lassign $best distance net polarity
      puts [format "saturation_taps: %s of %s from %s, %.1f um from the group" $port $group [$net getName] \
        [expr {$distance / 1000.0}]]
    }
    dpin {
      set target [register_of $source]
      set net [pin_net $target D]
      set polarity 1
      puts $loads "rdata_next $bit [$target getName] D"
    }
    default {
      error "saturation_taps: unknown kind $kind"
    }
  }
  puts $resolved "$port $bit [$net getName] $polarity"
}
close $resolved
close $loads
puts "saturation_taps: wrote $::env(SAT_RESOLVED) and $::env(SAT_LOADS)"
