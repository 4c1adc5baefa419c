set out $::env(AREA_FAULT_DIR)
file mkdir $out

# every logic cell on its SLVT twin
set db [odb::dbDatabase_create]
odb::read_db $db $::env(AREA_PF_DB)
set block [[$db getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regsub {_(L|R)$} [$master getName] _SL name]} {
    set twin [$db findMaster $name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "fault slvt swapped $swapped"
odb::write_db $db $out/srq_pf_slvt.odb

# no rams in the partition
set db [odb::dbDatabase_create]
odb::read_db $db $::env(AREA_PF_DB)
set block [[$db getChip] getBlock]
set removed 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "fault rams removed $removed"
odb::write_db $db $out/srq_pf_no_rams.odb
