# fulmar_rzf bad floorplan for the check

# Turn lane 0's SRAM to face west and move one vector SRAM 5 um north
read_db $::env(BAD_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match *lane*0*u_macro $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "bad_macro: $name turned to R0"
  } elseif {[string match *u_solution*u_macro $name]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 5000}]
    $inst setPlacementStatus FIRM
    puts "bad_macro: $name moved 5 um north"
  }
}
write_db $::env(BAD_DB)
