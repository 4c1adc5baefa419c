proc clock_driver {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  error "no driver on the clock net of [[$iterm getInst] getName]"
}

# the net that a clock net's buffers start from
proc tree_root {net} {
  global tree_roots
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists tree_roots($net)]} {
      set tree_roots($start) $tree_roots($net)
      return $tree_roots($net)
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree_roots($start) $net
  return $net
}

# the clock net of the register nearest to a pin, among those on the tree grown from root
proc nearest_leaf {iterm root} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[tree_root [$clock getNet]] ne $root} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$clock getNet]
      set best_distance $distance
    }
  }
  return [expr {$best eq "" ? $root : $best}]
}

# the mean rising arrival at a pin, in ps, by corner
proc pin_arrival {name clock} {
  set pin [sta::find_pin $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict map {corner seconds} [dict get $arrivals $clock] { expr {$seconds * 1e12} }]
}

# registers' latencies in ps by clock and corner: {clock {corner {min mean max count}}}
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $times {
      dict set found $clock $corner [list [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }
  return $found
}

# the hardened block's own insertion from its routed views: {corner {min mean max}}
proc block_insertion {} {
  set found {}
  foreach corner $::corners {
    set file [file dirname $::out]/srq_pf/clock_$corner.txt
    set channel [open $file]
    dict set found $corner [read $channel]
    close $channel
  }
  return $found
}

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

# Delay the top's registers, or the partition's gate, until the partition's registers and the top's
# meet at the slow corner. The tree builder cannot see the partition's internal insertion behind its gate.
proc balance_block_clock {block gate} {
  # the tree was built without the gate, so its long net to the partition's pin gets repeaters here
  repair_clock_nets -max_wire_length 40
  estimate_parasitics -placement

  set internal [block_insertion]
  set buffer_master [lindex $::clock_buffers 0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set step 0} {$step < 40} {incr step} {
    set top [dict get [register_latencies] clk slow]
    set pin [dict get [pin_arrival $block/clk clk] slow]
    set partition [expr {$pin + [lindex [dict get $internal slow] 1]}]
    set gap [expr {$partition - [lindex $top 1]}]
    puts [format "clock balance %d: top registers %.1f ps, partition pin %.1f ps, partition registers %.1f ps, gap %.1f ps" \
      $step [lindex $top 1] $pin $partition $gap]
    if {abs($gap) < 8.0} {
      return
    }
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
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set loads [lmap iterm $loads { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $buffer_master \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_balance_$step
    estimate_parasitics -placement
  }
  error "clock balance did not converge"
}

# insertion and spread of every clock at every corner
proc report_clock_tree {stage} {
  set report [open $::out/reports/$stage.clock.txt w]
  set summary [open $::out/clocks.csv a]
  dict for {clock corners} [register_latencies] {
    dict for {corner figures} $corners {
      lassign $figures low mean high count
      set line [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%d" $::design $stage $clock $corner $low $mean $high [expr {$high - $low}] $count]
      puts $report "registers $line"
      puts $summary $line
      puts "clock (design,stage,clock,corner,min,mean,max,spread ps,registers): $line"
    }
  }
  if {$::balance_block ne ""} {
    set internal [block_insertion]
    dict for {corner pin} [pin_arrival $::balance_block/clk clk] {
      lassign [dict get $internal $corner] low mean high
      set line [format "%s,%s,%s_registers,%s,%.1f,%.1f,%.1f,%.1f,0" $::design $stage $::balance_block $corner \
        [expr {$pin + $low}] [expr {$pin + $mean}] [expr {$pin + $high}] [expr {$high - $low}]]
      puts $report "partition $line"
      puts $summary $line
      puts "clock (design,stage,clock,corner,min,mean,max,spread ps,registers): $line"
    }
  }
  close $summary
  close $report
}
