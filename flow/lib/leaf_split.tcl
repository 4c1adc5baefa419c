# Leaves of the designed tree whose routed wire leaves a register's clock pin slower than the limit.
# Such a leaf is cut in two across the longer side of its registers, and the half farther from the
# leaf buffer gets a buffer of its own, of the same master, on the same input net, so that every
# register stays exactly one leaf below its gate or matching buffer. In release 1.0 one top leaf of
# 48 registers over 41.6 um read 65.7 ps at TT (70.8 ps at SS) on its far registers, where other
# leaves of its size read 41 ps or less.

# the limit at the slow corner, which reads about 8% above TT, where sign-off holds clock pins to 60 ps
set leaf_slew_limit_ps 55

# the slower of a pin's rising and falling slews at the loaded corners, in ps
proc clock_pin_slew {iterm} {
  set pin [sta_pin_of $iterm]
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Splits every such leaf and returns the new buffers. The new cells are placed at their registers'
# centre and legalised with the ECO's other new cells.
proc split_slow_leaves {limit_ps} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set made {}
  foreach inst [$block getInsts] {
    if {![string match *clock_leaf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set items [register_items $net]
    if {[llength $items] < 2} continue
    set worst 0.0
    foreach item $items {
      set worst [expr {max($worst, [clock_pin_slew [lindex $item 0]])}]
    }
    if {$worst <= $limit_ps} continue

    # halves at the median of the longer side; the far half is the one whose centre lies
    # farther from the leaf buffer
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set bbox [$inst getBBox]
    set leaf_x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set leaf_y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    set distances {}
    foreach group [list $first $second] {
      lassign [centre $group] x y
      lappend distances [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    }
    set far [expr {[lindex $distances 0] > [lindex $distances 1] ? $first : $second}]

    # a leaf split in the first round may be split again in the second, so names are numbered
    set suffix 0
    while {[$block findInst [$inst getName]_split$suffix] ne "NULL" || [$block findNet [$net getName]_split$suffix] ne "NULL"} {
      incr suffix
    }
    set name [$inst getName]_split$suffix
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set split_net [odb::dbNet_create $block [$net getName]_split$suffix]
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach item $far {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    lassign [centre $far] x y
    place_at $buffer $x $y
    puts [format "leaf split: %s, %.1f ps at worst over %d registers, %d of them to %s" \
      [$inst getName] $worst [llength $items] [llength $far] $name]
    lappend made $buffer
  }
  puts "leaf split: [llength $made] leaves over $limit_ps ps"
  return $made
}
