set build $::env(FLOW_BUILD)
set databases [dict create srq_pf $build/srq_pf/5_2_place.odb srq_top $build/srq_top/5_2_place.odb]

# continuous integration checks the partition after global placement and the top after its floorplan
foreach {level variable} {srq_pf CHECK_PF_DB srq_top CHECK_TOP_DB} {
  if {[info exists ::env($variable)]} {
    dict set databases $level $::env($variable)
  }
}
if {[info exists ::env(FLOW_MUTANT)]} {
  foreach level {srq_pf srq_top} {
    set mutant $build/check/${level}_$::env(FLOW_MUTANT).odb
    if {[file exists $mutant]} {
      dict set databases $level $mutant
    }
  }
}

set failures 0
proc verdict {ok name detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

foreach level {srq_pf srq_top} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [dict get $databases $level]
  set blocks($level) [[$db getChip] getBlock]
}

# flat utilization: cells of both levels and all rams over the top's core
set cell_area 0.0
set ram_area 0.0
set rams {}
foreach level {srq_pf srq_top} {
  set block $blocks($level)
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[string match fakeram* [$master getName]]} {
      set ram_area [expr {$ram_area + $area}]
      lappend rams $level $inst
    } elseif {![$master isBlock] && [$master getType] ni {CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core [$blocks(srq_top) getCoreArea]
set core_area [expr {[microns $blocks(srq_top) [$core dx]] * [microns $blocks(srq_top) [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $ram_area) / $core_area}]
verdict [expr {[llength $rams] == 26}] "ram count" "[expr {[llength $rams] / 2}] rams over both levels, 13 required"
verdict [expr {abs($utilization - 53.0) <= 4.0}] "flat utilization" \
  [format "%.1f%% (cells %.0f um2, rams %.0f um2, core %.0f um2), 53%% +- 4 at placement" $utilization $cell_area $ram_area $core_area]

# die outline and partition outline
set die [$blocks(srq_top) getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.5) < 0.01}] "die aspect" [format "%.3f, 3:2 required" $aspect]
set partition [$blocks(srq_top) findInst u_pf]
set pf_die [$blocks(srq_pf) getDieArea]
verdict [expr {$partition ne "NULL" && [[$partition getBBox] getDX] == [$pf_die dx] && [[$partition getBBox] getDY] == [$pf_die dy]}] \
  "partition outline" "u_pf at the top matches the placed srq_pf outline"

# keep-outs: a 2 um halo on every ram, no cell inside it, other macros abutted or clear of both halos
foreach {level inst} $rams {
  set block $blocks($level)
  set name $level/[$inst getName]
  set halo [$inst getHalo]
  set keep_out [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  if {$halo eq "NULL" || [$halo xMin] < $keep_out || [$halo yMin] < $keep_out || [$halo xMax] < $keep_out || [$halo yMax] < $keep_out} {
    verdict 0 "keep-out $name" "halo under 2 um"
    continue
  }
  set intruders {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    set gap_x [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
    set gap_y [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {[[$other getMaster] isBlock]} {
      set clear [expr {$gap == 0 || $gap >= 2 * $keep_out}]
    } else {
      set clear [expr {$gap >= $keep_out}]
    }
    if {!$clear} {
      lappend intruders [$other getName]
    }
  }
  verdict [expr {[llength $intruders] == 0}] "keep-out $name" \
    "[llength $intruders] instances within 2 um [lrange $intruders 0 2]"
}

# ram orientation in the partition: map stacks and bank pairs face their shared channel
set block $blocks(srq_pf)
foreach {master kind} {fakeram_256x128 bank fakeram7_256x32 map} {
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    dict lappend columns [lindex [$inst getOrigin] 0] $inst
  }
  set xs [lsort -integer [dict keys $columns]]
  set pairs [expr {[llength $xs] / 2}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west [dict get $columns [lindex $xs [expr {2 * $pair}]]]
    set east [dict get $columns [lindex $xs [expr {2 * $pair + 1}]]]
    set west_ok [expr {[lsort -unique [lmap inst $west {$inst getOrient}]] eq "MY"}]
    set east_ok [expr {[lsort -unique [lmap inst $east {$inst getOrient}]] eq "R0"}]
    set channel [microns $block [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]]
    verdict [expr {$west_ok && $east_ok}] "orientation $kind $pair" \
      "west [lmap inst $west {$inst getOrient}], east [lmap inst $east {$inst getOrient}], MY west and R0 east required, channel [format %.2f $channel] um"
  }
  verdict [expr {[llength $xs] == 2 * $pairs && $pairs > 0}] "columns $kind" "[llength $xs] columns of $master in pairs"
}

# pin sides
proc side {block bterm} {
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

proc check_sides {level rules} {
  set block $::blocks($level)
  set die [$block getDieArea]
  set wrong {}
  set total 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set found 0
    foreach {pattern sides} $rules {
      if {![string match $pattern $name]} continue
      set found 1
      incr total
      if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        break
      }
      set side [side $block $bterm]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [microns $block [$box xCenter]]
      set y [microns $block [$box yCenter]]
      set ok 0
      foreach rule $sides {
        lassign $rule want low high
        if {$side ne $want} continue
        set position [expr {$side in {north south} ? $x : $y}]
        if {$low eq "" || ($position >= $low && $position <= $high)} {
          set ok 1
        }
      }
      if {!$ok} {
        lappend wrong "$name on $side at [format {%.1f %.1f} $x $y]"
      }
      break
    }
    if {!$found} {
      lappend wrong "$name has no rule"
    }
  }
  verdict [expr {[llength $wrong] == 0}] "pin sides $level" "$total pins, [llength $wrong] misplaced [lrange $wrong 0 3]"
}

set pf_width [microns $blocks(srq_pf) [[$blocks(srq_pf) getDieArea] dx]]
set quarter [expr {$pf_width / 4.0}]
set pf_rules {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend pf_rules lane${lane}_* [list [list north [expr {$lane * $quarter}] [expr {($lane + 1) * $quarter}]]]
}
lappend pf_rules axi_* {east} clk [list [list south [expr {$pf_width / 2.0 - 5.0}] [expr {$pf_width / 2.0 + 5.0}]]] * {south}
check_sides srq_pf $pf_rules

set top_die [$blocks(srq_top) getDieArea]
set top_x0 [microns $blocks(srq_top) [[$partition getBBox] xMin]]
set top_rules {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend top_rules lane${lane}_* [list [list north [expr {$top_x0 + $lane * $quarter}] [expr {$top_x0 + ($lane + 1) * $quarter}]]]
}
set corner 20.0
lappend top_rules axi_* {east} {db_* ev_* ring_in_* ring_out_*} {south} \
  {clk rst_n ring_clk ring_rst_n} [list [list south 0 $corner] [list west 0 $corner]] \
  {pm_* test_mode scan_en scan_in* scan_out*} {west}
set expanded {}
foreach {patterns sides} $top_rules {
  foreach pattern $patterns {
    lappend expanded $pattern $sides
  }
}
check_sides srq_top $expanded

# routing layers: pins and signal wires on M1 to M7, supplies alone above
foreach level {srq_pf srq_top} {
  set block $blocks($level)
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9 Pad}} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer {M8 M9} {
      if {[$wire getLength] > 0 && [string first $layer [$wire getRawWireData]] >= 0} {
        lappend high [$net getName]
      }
    }
  }
  verdict [expr {[llength $high] == 0}] "signal layers $level" "[llength $high] signal pins or wires above M7"
}
source flow/lib/platform.tcl
verdict [expr {$signal_layers eq {M1 M7}}] "signal layer setting" "flow routes signals on [join $signal_layers { to }]"
set pf_power {}
foreach bterm [$blocks(srq_pf) getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pf_power [[$box getTechLayer] getName]
    }
  }
}
set pf_power [lsort -unique $pf_power]
verdict [expr {$pf_power eq "M7"}] "partition supply pins" "on [join $pf_power {, }]"

# the next scan flop along a chain, through the buffers and inverters that repair put on the way
proc next_flop {net seen} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master] && ![dict exists $seen $inst]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          lappend next_nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# scan chains, once stitched: at most 600 flops, one chain per scan input
set chained 0
foreach level {srq_pf srq_top} {
  set block $blocks($level)
  set flops 0
  set unstitched 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
      incr unstitched
    }
  }
  if {$unstitched == $flops} {
    puts "SKIP scan chains $level: $flops scan flops, chains not stitched yet, so chain limits are not checked"
    continue
  }
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set seen {}
    while {[set flop [next_flop $net $seen]] ne ""} {
      dict set seen $flop 1
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths [dict size $seen]
  }
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  verdict [expr {$longest <= 600}] "scan chains $level" "[llength $lengths] chains, longest $longest, 600 allowed"
}

if {$failures} {
  error "$failures floorplan and scan targets failed"
}
puts "all floorplan and scan targets met"
