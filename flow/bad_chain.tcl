# fulmar_rzf broken scan chain for the check

# Cut the SI of one stitched flop, chosen by name so that the cut is repeatable
read_db $::env(BAD_SOURCE)
set stitched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend stitched [$inst getName]
  }
}
if {[llength $stitched] < 1000} {
  puts "bad_chain: [llength $stitched] stitched flops in $::env(BAD_SOURCE), too few for a chain"
  exit 1
}
set name [lindex [lsort $stitched] 999]
[[[ord::get_db_block] findInst $name] findITerm SI] disconnect
puts "bad_chain: SI of $name cut"
write_db $::env(BAD_DB)
