set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[set found [$inst findITerm $pin]] ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# scan flops by clock, in serpentine order over 10 um stripes
set stripe [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $stripe}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops [clock_root [$inst findITerm CLK]] [list $row $key $inst]
}

foreach clock [dict keys $flops] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $flops $clock]] scan flops clocked from '$clock' have no chain"
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {clock chains} $scan_chains {
  lassign $chains first count
  if {![dict exists $flops $clock]} {
    error "no scan flops clocked from $clock"
  }
  set ordered [lmap entry [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
  }}} [dict get $flops $clock]] {lindex $entry 2}]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first + $chain}]
    set members [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # a chain never ends on the first stage of a synchronizer
    while {[string match *meta* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set input [$block findBTerm scan_in\[$port\]]
    set net [$input getNet]
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # the scan output leaves its tie cell for a buffer after the last flop
    set output [$block findBTerm scan_out\[$port\]]
    set old [$output getNet]
    $output disconnect
    set out_net [odb::dbNet_create $block scan_out_$port]
    $output connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    puts "scan chain $port: [llength $members] flops on $clock"
  }
}
global_connect
