set databases [dict create srq_pf $::env(AREA_PF_DB) srq_top $::env(AREA_TOP_DB)]

foreach level {srq_pf srq_top} {
  set file [dict get $databases $level]
  if {![file readable $file]} {
    error "missing input $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set blocks($level) [[$db getChip] getBlock]
}

proc square_microns {block width height} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($width) / $dbu * double($height) / $dbu}]
}

# Cells of both levels. Fillers carry no function and taps no logic, so neither counts in the
# threshold share, and taps still count in the area. The partition's macro at the top is
# counted through its own database instead.
foreach level {srq_pf srq_top} {
  set block $blocks($level)
  set cell_area 0.0
  set ram_area 0.0
  set counts [dict create cells 0 slvt 0 rams 0 partitions 0 fillers 0 taps 0 other_macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns $block [$master getWidth] [$master getHeight]]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      if {[string match fakeram* $name]} {
        dict incr counts rams
        set ram_area [expr {$ram_area + $area}]
      } elseif {$name eq "srq_pf" && $level eq "srq_top"} {
        dict incr counts partitions
      } else {
        dict incr counts other_macros
      }
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fillers
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
      set cell_area [expr {$cell_area + $area}]
    } else {
      dict incr counts cells
      if {[string match *_SL $name]} {
        dict incr counts slvt
      }
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "check level %s cell_area %.1f ram_area %.1f %s" $level $cell_area $ram_area $counts]
}

set core [$blocks(srq_top) getCoreArea]
puts [format "check core %s area %.1f" [$blocks(srq_top) getName] [square_microns $blocks(srq_top) [$core dx] [$core dy]]]
puts "check end"
