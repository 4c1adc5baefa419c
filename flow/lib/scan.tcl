source flow/lib/open.tcl
source flow/lib/checks.tcl
read_db $out/3_pdn.odb
read_constraints

# plain flops become scan flops; SDFHx1 has only QN, as the plain flop has
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # scan input follows D until the chains are stitched after placement
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops replaced by $scan_flop"

global_connect
check_supplies
write_db $out/4_scan.odb
