source flow/lib/open.tcl

proc value {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}
read_physical
read_verilog $out/synth.v
link_design $design

# cells, flops, area and slvt share by unit (the first level of the instance path)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set areas {}
set flops {}
set macros {}
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(glue)"}]
  set unit [string map {\\ {}} $unit]
  if {[$master isBlock]} {
    dict incr macros $unit
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr cells $unit
  dict incr cells total
  dict set areas $unit [expr {[value $areas $unit] + $area}]
  dict set areas total [expr {[value $areas total] + $area}]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    dict incr flops $unit
    dict incr flops total
  }
  if {[string match *_SL [$master getName]]} {
    dict incr slvt total
  }
}

set report [open $out/synth_counts.csv w]
puts $report "unit,cells,flops,area_um2,macros"
foreach unit [lsort -dictionary [dict keys $cells]] {
  set line [format "%s,%d,%d,%.1f,%d" $unit [dict get $cells $unit] [value $flops $unit] \
    [dict get $areas $unit] [value $macros $unit]]
  puts $report $line
  puts $line
}
puts $report [format "slvt_pct,%.1f" [expr {100.0 * [value $slvt total] / [dict get $cells total]}]]
close $report
puts "slvt share: [format %.1f [expr {100.0 * [value $slvt total] / [dict get $cells total]}]]%"
