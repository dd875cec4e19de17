# fulmar_rzf placement boxes for the layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PICTURE_BOXES) w]
proc emit {file kind box dbu} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Outline, keep-out, signal pins and the M7 supply pins
emit $file die [$block getDieArea] $dbu
foreach blockage [$block getBlockages] { emit $file keep_out [$blockage getBBox] $dbu }
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { emit $file $kind $shape $dbu }
  }
}

# Instances by kind; PICTURE_NEW, if set, is a list of regular expressions
# whose matching instance names are drawn as kind new
proc is_new {name} {
  if {![info exists ::env(PICTURE_NEW)]} { return 0 }
  foreach pattern $::env(PICTURE_NEW) {
    if {[regexp -- $pattern $name]} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  if {[is_new [$inst getName]]} {
    set kind new
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  emit $file $kind [$inst getBBox] $dbu
}
close $file
