# the net nearest the gate where other branches leave the gate's path, and the path's pin on it
proc gate_branch {gate} {
  set iterm [$gate findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && $other ne $iterm} {
        return [list $net $iterm]
      }
    }
    set iterm [[clock_driver $iterm] findITerm A]
  }
  error "no branch on the clock path of [$gate getName]"
}

# the location of a net's driver, a cell pin or a port, in dbu
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "no driver on [$net getName]"
}

# Large repeaters at even steps along an L from the net's driver to one load, the first beside the
# load and the last beside the driver, since a clock gate cannot drive a long wire.
# repair_clock_nets used the smallest buffers every 40 um and took 496 ps to the partition.
proc repeat_clock_path {iterm spacing name} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set net [$iterm getNet]
  lassign [driver_location $net] xd yd
  lassign [$iterm getAvgXY] found xl yl
  if {!$found} {
    lassign [[$iterm getInst] getLocation] xl yl
  }
  set xd [expr {$xd / $dbu}]
  set yd [expr {$yd / $dbu}]
  set xl [expr {$xl / $dbu}]
  set yl [expr {$yl / $dbu}]
  set vertical [expr {abs($yl - $yd)}]
  set length [expr {$vertical + abs($xl - $xd)}]
  set load [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set load_iterm $iterm
  # a short net still gets one repeater, since the gate alone took 66 ps more to the partition's pin
  if {$length < 20.0} {
    set count 1
    set step_length 0.0
  } else {
    set count [expr {int(ceil($length / $spacing)) + 1}]
    set step_length [expr {($length - 4.0) / ($count - 1)}]
  }
  puts [format "clock path %s: %.1f um from driver to %s, %d repeaters" $name $length [$iterm getName] $count]
  for {set step 0} {$step < $count} {incr step} {
    # walk back from the load, upright first and then along the row
    set walked [expr {$step * $step_length + 2.0}]
    if {$walked <= $vertical} {
      set x $xl
      set y [expr {$yl + ($yd > $yl ? $walked : -$walked)}]
    } else {
      set y $yd
      set x [expr {$xl + ($xd > $xl ? 1 : -1) * ($walked - $vertical)}]
    }
    insert_buffer -load_pins [list $load] -buffer_cell $::trunk_buffer \
      -location [list $x $y] -buffer_name clock_${name}_$step

    # the trunk's nets carry the clock rule on M6 and M7
    set repeater [clock_driver $load_iterm]
    [[$repeater findITerm A] getNet] setSigType CLOCK
    [[$repeater findITerm Y] getNet] setSigType CLOCK
    set load_iterm [$repeater findITerm A]
    set load [sta::find_pin "[$repeater getName]/A"]
  }
}

# the gap at the slow corner, in ps, by which the partition's registers stand later than the top's
# registers and the routing allowance together
proc block_gap {block internal allowance} {
  set top [dict get [register_latencies] clk slow]
  set pin [dict get [pin_arrival $block/clk clk] slow]
  set partition [expr {$pin + [lindex [dict get $internal slow] 1]}]
  return [expr {$partition - $allowance - [lindex $top 1]}]
}

# The coarse balance leaves the gap anywhere within about 8 ps of zero, since one balance buffer
# moves it by about 15 ps. In the seventh release run of release 1.2 it ended at -6.3 ps, the top's
# registers that much later than their aim, and the flat spread at SS was 39.8 ps where the top's
# own spread was 36.6 ps: the partition's earliest registers set the span's low end. With the gap
# negative the partition's clock is late by too little, so the repeater at the far end of the long
# net from the clock port to the partition's gate, which drives that net, takes the size among
# the trim masters that brings the gap nearest zero.
set block_trim_tolerance_ps 2.0
set block_trim_masters {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

proc trim_block_path {block gate internal allowance gap} {
  if {$gap >= -$::block_trim_tolerance_ps} {
    puts [format "clock trim: gap %.1f ps, no trim" $gap]
    return
  }
  # the gate's input repeaters: the first beside the gate, the second at the far end of the long net
  set near [clock_driver [$gate findITerm CLK]]
  set far [clock_driver [$near findITerm A]]
  set kept [[$far getMaster] getName]
  set best [list [expr {abs($gap)}] $kept $gap]
  foreach name $::block_trim_masters {
    if {$name eq $kept} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "clock trim: no master $name"
    }
    $far swapMaster $master
    estimate_parasitics -placement
    set trial [block_gap $block $internal $allowance]
    puts [format "clock trim: %s as %s, gap %.1f ps" [$far getName] $name $trial]
    if {abs($trial) < [lindex $best 0]} {
      set best [list [expr {abs($trial)}] $name $trial]
    }
  }
  $far swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  puts [format "clock trim: %s kept as %s, gap %.1f ps (%.1f ps before)" [$far getName] [lindex $best 1] \
    [lindex $best 2] $gap]
}

# Delay the top's registers, or the partition's gate, until the top's registers stand the level's
# routing allowance (block_routing_allowance_ps, 0 unless set) ahead of the partition's at the slow
# corner. The tree builder cannot see the partition's internal insertion behind its gate.
proc balance_block_clock {block gate} {
  set allowance [expr {[info exists ::block_routing_allowance_ps] ? $::block_routing_allowance_ps : 0.0}]
  # the tree was built without the gate, so its nets from the clock port and on to the partition's pin
  # get repeaters here
  repeat_clock_path [$gate findITerm CLK] $::block_clock_spacing gate_in
  if {[info exists ::block_gate_master]} {
    $gate swapMaster [[ord::get_db] findMaster $::block_gate_master]
  } else {
    repeat_clock_path [[ord::get_db_block] findITerm $block/clk] $::block_clock_spacing gate_out
  }
  estimate_parasitics -placement

  set internal [block_insertion]
  set buffer_master $::balance_buffer
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set last_gap 0.0
  for {set step 0} {$step < 40} {incr step} {
    set top [dict get [register_latencies] clk slow]
    set pin [dict get [pin_arrival $block/clk clk] slow]
    set partition [expr {$pin + [lindex [dict get $internal slow] 1]}]
    set gap [expr {$partition - $allowance - [lindex $top 1]}]
    puts [format "clock balance %d: top registers %.1f ps, partition pin %.1f ps, partition registers %.1f ps, gap %.1f ps beyond the allowance of %.1f ps" \
      $step [lindex $top 1] $pin $partition $gap $allowance]

    # a buffer moves the gap by about 15 ps, so a change of sign ends the coarse balance, and the
    # trim below takes the rest
    if {abs($gap) < 8.0 || $gap * $last_gap < 0.0} {
      # a gap above the tolerance takes one more balance buffer at the top and is then trimmed
      if {$gap <= $::block_trim_tolerance_ps} {
        trim_block_path $block $gate $internal $allowance $gap
        return
      }
    }
    set last_gap $gap
    if {$gap > 0} {
      lassign [gate_branch $gate] net path
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $path} {
          lappend loads $iterm
        }
      }
    } else {
      set net [[$gate findITerm CLK] getNet]
      set loads [list [$gate findITerm CLK]]
    }
    set first [lindex $loads 0]
    lassign [[$first getInst] getLocation] x y
    set loads [lmap iterm $loads { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $buffer_master \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_balance_$step

    # the balance buffer's net is part of the trunk and carries its rule
    [[[clock_driver $first] findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
  }
  error "clock balance did not converge"
}
