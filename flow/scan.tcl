# fulmar_rzf scan flops

read_db build/flow/3_power.odb

# Rebuild each plain flop as its SDFH twin under the same name, since
# scan_replace crashes on this platform and swapMaster refuses masters with
# other pins. Both have only QN, so D, CLK and QN keep their nets and the
# chains invert at every flop. Flops with an asynchronous reset have no scan
# twin and stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} { error "scan: no scan twin for [$inst getName]" }
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { lappend pins $pin $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins { [$flop findITerm $pin] connect $net }

  # Tie SE to scan_en; SI stays open until the chains are stitched by location
  # after global placement
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops now scan flops"

# Supply the new masters
global_connect

# List the flops that stay without scan
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFF* $cell]} { puts "scan: [$inst getName] ($cell) stays without scan" }
}

write_db build/flow/4_scan.odb
