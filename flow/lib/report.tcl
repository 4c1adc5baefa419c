proc report_stage {stage} {
  set reports $::out/reports
  file mkdir $reports
  set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]

  # The flow SDC leaves scan_en and test_mode free, so their paths are timed at the functional
  # period, which no mode has. The functional figure leaves out paths that start at them.
  set starts [concat [all_registers -clock_pins] \
    [get_ports -filter "direction == input && name != scan_en && name != test_mode && name != clk && name != ring_clk"]]
  set functional_wns none
  foreach path [find_timing_paths -from $starts -path_delay max -group_path_count 1] {
    set slack [sta::format_time [$path slack] 1]
    if {$functional_wns eq "none" || $slack < $functional_wns} {
      set functional_wns $slack
    }
  }
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / double($dbu * $dbu)}]
  set line [format "%s,%s,%.1f,%.1f,%s,%.1f,%d,%.1f,%.1f" $::design $stage $setup_wns $setup_tns $functional_wns \
    $hold_wns $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]
  set summary [open $::out/stages.csv a]
  puts $summary $line
  close $summary
  puts "stage summary (design,stage,setup wns ps,setup tns ps,functional wns ps,hold wns ps,cells,cell area um2,slvt %): $line"

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$stage.setup_ends.txt
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $reports/$stage.setup_worst.txt
  report_checks -from $starts -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$stage.functional_ends.txt
  report_checks -from $starts -path_delay max -group_path_count 3 -fields {fanout} -digits 1 > $reports/$stage.functional_worst.txt
  report_checks -path_delay min -group_path_count 10 -format end > $reports/$stage.hold_ends.txt
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_design_area
}

proc write_picture {stage} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set boxes [open $::out/reports/$stage.cells.txt w]
  puts $boxes "[expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set kind [expr {[$master isBlock] ? "macro" : [lindex [split [string map {\\ {}} $name] /] 0]}]
    if {$kind eq $name} {
      set kind glue
    }
    puts $boxes "[expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $kind"
  }
  close $boxes
  exec klayout -zz -r flow/lib/image.py -rd source=$::out/reports/$stage.cells.txt \
    -rd image=$::out/${::design}_$stage.png -rd width=900
}
