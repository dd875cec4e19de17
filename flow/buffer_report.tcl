# fulmar_rzf hold buffers of the stage databases

proc stop {message} {
  puts "buffer_report: FAIL  $message"
  exit 1
}

# List repair_timing's hold buffers in each stage database. They are all
# named hold<N>, whichever stage added them, so only the stage database that
# first holds a name tells where it came from.
set names $::env(BUFFER_STAGE_NAMES)
set out [open $names.tmp w]
foreach item $::env(BUFFER_STAGES) {
  lassign [split $item =] stage path
  if {$stage eq "" || $path eq ""} { stop "'$item' is not stage=database" }
  if {![file readable $path]} { stop "$path can't be read" }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} { stop "$path: $message" }
  set block [[$db getChip] getBlock]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    puts $out "$stage\t[$inst getName]\t[[$inst getMaster] getName]"
    incr count
  }
  puts "buffer_report: $stage ($path) has $count hold buffers named hold<N>"
  odb::dbDatabase_destroy $db
}
close $out
file rename -force $names.tmp $names
