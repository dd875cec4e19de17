# fulmar_rzf hand-off views

set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set design fulmar_rzf

proc stop {message} {
  puts "views: FAIL  $message"
  exit 1
}

# Put a line on top of a written view
proc add_header {file line} {
  set in [open $file r]
  set text [read $in]
  close $in
  set out [open $file.new w]
  puts $out $line
  puts -nonewline $out $text
  close $out
  file rename -force $file.new $file
}

# Clear the keep-out in the abstract. The database keeps its blockage and
# routing obstructions so that the block's own placer and router stay out,
# and write_abstract_lef copies those into OBS on every layer. The corner
# belongs to the chip, so each OBS shape is cut back to the parts outside it.
proc open_keep_out {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Find the keep-out: the placement blockage at the north-east die corner
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend found [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  if {[llength $found] != 1} { stop "[llength $found] placement blockages at the north-east die corner, not one" }
  lassign [lindex $found 0] kx0 ky0 kx1 ky1

  set in [open $file r]
  set lines [split [string trimright [read $in] \n] \n]
  close $in

  set number {(-?[0-9.]+)}
  set rect_pattern "^(\\s*)RECT\\s+(MASK\\s+\\d+\\s+)?$number\\s+$number\\s+$number\\s+$number\\s*;\\s*\$"
  set section ""
  set out {}
  set clipped 0
  set obstructed {}
  set emptied {}
  foreach line $lines {
    if {$section eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section pin
    } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set section ""
    } elseif {$section eq "" && [regexp {^\s*OBS\s*$} $line]} {
      set section obs
      set layer ""
      set pending ""
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      if {$pending ne ""} { lappend emptied $layer }
      set section ""
    } elseif {$section eq "obs"} {
      # Hold each LAYER line back until a shape on it survives
      if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> next]} {
        if {$pending ne ""} { lappend emptied $layer }
        set layer $next
        set pending $line
        continue
      }
      if {![regexp $rect_pattern $line -> indent mask x0 y0 x1 y1]} {
        stop "unexpected line in the abstract's OBS: [string trim $line]"
      }
      lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        incr clipped
        set pieces {}
        if {$y0 < $ky0} { lappend pieces [list $x0 $y0 $x1 $ky0] }
        if {$y1 > $ky1} { lappend pieces [list $x0 $ky1 $x1 $y1] }
        set band_bottom [expr {max($y0, $ky0)}]
        set band_top [expr {min($y1, $ky1)}]
        if {$x0 < $kx0} { lappend pieces [list $x0 $band_bottom $kx0 $band_top] }
        if {$x1 > $kx1} { lappend pieces [list $kx1 $band_bottom $x1 $band_top] }
        set rects {}
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          lappend rects "${indent}RECT  $mask[expr {$px0 / double($dbu)}] [expr {$py0 / double($dbu)}]\
            [expr {$px1 / double($dbu)}] [expr {$py1 / double($dbu)}] ;"
        }
      } else {
        set rects [list $line]
      }
      if {[llength $rects] && $pending ne ""} {
        lappend out $pending
        set pending ""
        dict set obstructed $layer 1
      }
      lappend out {*}$rects
      continue
    } elseif {$section eq "pin" && [regexp {^\s*(RECT|POLYGON)\M} $line]} {
      # Stop on a pin shape that reaches into the keep-out
      set values [regexp -all -inline -- {-?[0-9]+\.?[0-9]*} [regsub {MASK\s+\d+} $line ""]]
      set xs {}
      set ys {}
      foreach {x y} $values {
        lappend xs [expr {round($x * $dbu)}]
        lappend ys [expr {round($y * $dbu)}]
      }
      if {[tcl::mathfunc::min {*}$xs] < $kx1 && [tcl::mathfunc::max {*}$xs] > $kx0 && \
          [tcl::mathfunc::min {*}$ys] < $ky1 && [tcl::mathfunc::max {*}$ys] > $ky0} {
        stop "pin $pin has a shape in the keep-out: [string trim $line]"
      }
    }
    lappend out $line
  }
  if {$section ne ""} { stop "the abstract ends inside a $section section" }

  set handle [open $file w]
  puts $handle [join $out \n]
  close $handle
  puts [format "views: keep-out x %.3f to %.3f um, y %.3f to %.3f um left open in the abstract,\
    %d OBS shapes cut back, OBS left on {%s}, none left on {%s}" \
    [expr {$kx0 / double($dbu)}] [expr {$kx1 / double($dbu)}] [expr {$ky0 / double($dbu)}] \
    [expr {$ky1 / double($dbu)}] $clipped [dict keys $obstructed] $emptied]
}

foreach file [list $database $spef] {
  if {![file readable $file]} { stop "$file can't be read" }
}
file mkdir $views
read_db $database

switch $step {
  constraints {
    set mode $::env(VIEWS_MODE)

    # Read the mode as sign-off reads it, both corners, extracted wires
    source flow/tech.tcl
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc

    # Write it flat, with the port budgets resolved against this layout
    set file $views/${design}_$mode.sdc
    write_sdc -no_timestamp $file
    add_header $file "# $design $mode mode constraints, generated by flow/views.tcl from constraints/$mode.sdc on [file tail $database]"
    puts "views: $file"

    # Abstract with pins and obstructions, once
    if {$mode eq "func"} {
      set file $views/$design.lef
      write_abstract_lef $file
      open_keep_out $file
      add_header $file "# $design abstract, generated by write_abstract_lef from [file tail $database]"
      puts "views: $file"
    }
  }

  liberty {
    set corner $::env(VIEWS_CORNER)
    if {$corner ni {SS TT FF}} { stop "corner '$corner' is none of SS, TT and FF" }

    # Load this corner alone. With several corners loaded, the model of the
    # fast corner gets the clock-to-output of the slow one.
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners $corner
    foreach vt $::env(REPAIR_VT) {
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro {fakeram_256x64 fakeram7_256x32} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    read_spef -corner $corner $spef

    # Leave out the port drivers. write_timing_model would add the clock
    # port's driver to every arc, and the integrator's own drivers are
    # timed at the top level.
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    set file $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $file
    add_header $file "/* $design timing model at $corner, func mode, generated by write_timing_model from [file tail $database] */"
    puts "views: $file"
  }

  default {
    stop "unknown step '$step'"
  }
}
exit 0
