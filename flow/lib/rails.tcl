# Rails that the straps leave unfed. pdngen cuts the straps at a macro's halo, and the M2 rail just
# outside the halo then runs on without a via to M5 and is fed only where straps reach it again, up to
# 130 um away. In the third release run of 1.2 the top's VSS rail at y 50.76 um, 0.03 um below the
# partition's halo, had vias only beyond the partition's west and east edges; the cells of the row
# under it read 11.5 mV of drop at the middle, against 3.7 mV anywhere else on the top.

# Returns {net y x0 x1} for each stretch of an M2 rail longer than max_gap_um without a via to M3,
# a rail's ends counting as unfed.
proc unfed_rails {nets max_gap_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set max_gap [expr {round($max_gap_um * $dbu)}]
  set found {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "rails: no net $name" }
    set rails {}
    set vias [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[[$via getBottomLayer] getName] ne "M2"} continue
          dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
          lappend rails [list $y [$box xMin] [$box xMax]]
        }
      }
    }
    if {![llength $rails]} { error "rails: $name has no M2 rail" }
    foreach rail $rails {
      lassign $rail y x0 x1
      set points [list $x0]
      if {[dict exists $vias $y]} {
        foreach x [lsort -integer [dict get $vias $y]] {
          if {$x >= $x0 && $x <= $x1} { lappend points $x }
        }
      }
      lappend points $x1
      for {set i 1} {$i < [llength $points]} {incr i} {
        set from [lindex $points [expr {$i - 1}]]
        set to [lindex $points $i]
        # a rail's end is fed from one side only, so it counts twice
        set weight [expr {($i == 1 || $i == [llength $points] - 1) ? 2 : 1}]
        if {$weight * ($to - $from) > $max_gap} {
          lappend found [list $name [expr {$y / double($dbu)}] [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
        }
      }
    }
  }
  return $found
}

# No cells in the rows on either side of an unfed stretch, over its length. Writes the stretches to
# the report and returns their count.
proc block_unfed_rails {nets max_gap_um report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set stretches [unfed_rails $nets $max_gap_um]
  set out [open $report w]
  puts $out "# M2 rail stretches over $max_gap_um um without a via (ends count twice); the rows on both sides take no cells there"
  puts $out "# net y_um x0_um x1_um"
  foreach stretch $stretches {
    lassign $stretch name y x0 x1
    puts $out [format "%s %.3f %.3f %.3f" $name $y $x0 $x1]
    create_blockage -region [list $x0 [expr {$y - $row_height}] $x1 [expr {$y + $row_height}]]
  }
  close $out
  puts [format "rails: %d stretches of M2 rail over %.1f um without a via, their rows blocked (%s)" \
    [llength $stretches] $max_gap_um $report]
  return [llength $stretches]
}
