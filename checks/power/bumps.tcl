set database_file $::env(BUMPS_DB)
set output_file $::env(BUMPS_OUT)

set db [odb::dbDatabase_create]
odb::read_db $db $database_file
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# bump array
set pitch 50.0
set pad 16.0
set samples 4
set layer M9

# VSS takes the lattice positions with the most bumps, because it returns the current of both
# rails. VDD_PF takes the rows nearest the partition's north edge.
set rails {VSS VDD VDD_PF}

# planted fault for the fault target
if {[info exists ::env(BUMPS_FAULT)] && $::env(BUMPS_FAULT) eq "no_vdd_pf_straps"} {
  foreach swire [[$block findNet VDD_PF] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# straps of each rail as center lines: x0 y0 x1 y1 in um
foreach net_name $rails {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in $database_file"
  }
  set lines {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$y1 - $y0 >= $x1 - $x0} {
        set middle [expr {($x0 + $x1) / 2.0}]
        lappend lines [list $middle $y0 $middle $y1]
      } else {
        set middle [expr {($y0 + $y1) / 2.0}]
        lappend lines [list $x0 $middle $x1 $middle]
      }
    }
  }
  if {[llength $lines] == 0} {
    error "net $net_name has no $layer strap in $database_file"
  }
  set straps($net_name) $lines
}

# Bump centers per axis, on a lattice of a third of the pitch centered on the die. Rail r takes
# every third position from r along both axes, so the rails are staggered on the diagonal.
proc centers {low high step rail} {
  set count [expr {int(floor(($high - $low) / $step + 1e-9)) + 1}]
  set start [expr {$low + (($high - $low) - ($count - 1) * $step) / 2.0}]
  set positions {}
  for {set index $rail} {$index < $count} {incr index 3} {
    lappend positions [expr {$start + $index * $step}]
  }
  return $positions
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

set die [$block getDieArea]
set half [expr {$pad / 2.0}]
set step [expr {$pitch / 3.0}]
set die_x0 [expr {[$die xMin] / double($dbu) + $half}]
set die_x1 [expr {[$die xMax] / double($dbu) - $half}]
set die_y0 [expr {[$die yMin] / double($dbu) + $half}]
set die_y1 [expr {[$die yMax] / double($dbu) - $half}]

# feed points under each pad, at the middle of equal lengths of every strap that crosses it
set text {}
set summary {}
set snapped 0
foreach net_name $rails {
  set rail [lsearch $rails $net_name]
  set entries {}
  set bumps 0
  set points 0
  foreach y [centers $die_y0 $die_y1 $step $rail] {
    foreach x [centers $die_x0 $die_x1 $step $rail] {
      set found [dict create]
      foreach line $straps($net_name) {
        lassign $line x0 y0 x1 y1
        set vertical [expr {$x0 == $x1}]
        if {($vertical && abs($x0 - $x) > $half) || (!$vertical && abs($y0 - $y) > $half)} {
          continue
        }
        for {set k 0} {$k < $samples} {incr k} {
          set offset [expr {-$half + ($k + 0.5) * $pad / $samples}]
          if {$vertical} {
            set px $x0
            set py [expr {$y + $offset}]
          } else {
            set px [expr {$x + $offset}]
            set py $y0
          }
          if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            dict set found [format "%.3f %.3f" $px $py] 1
          }
        }
      }
      set label [format "bump at %.3f, %.3f" $x $y]
      if {[dict size $found] == 0} {
        set best ""
        foreach line $straps($net_name) {
          lassign $line x0 y0 x1 y1
          set px [clamp $x $x0 $x1]
          set py [clamp $y $y0 $y1]
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
        lassign $best distance px py
        dict set found [format "%.3f %.3f" $px $py] 1
        append label [format ", no strap under the pad, fed at the nearest strap point %.3f um away" $distance]
        incr snapped
      }
      lappend entries "  # $label"
      set keys {}
      foreach point [lsort -real -index 0 [lsort -real -index 1 [dict keys $found]]] {
        lappend keys "\[\"$layer\", [join $point {, }]\]"
      }
      for {set first 0} {$first < [llength $keys]} {incr first 4} {
        lappend entries "  [join [lrange $keys $first [expr {$first + 3}]] {, }],"
      }
      incr bumps
      incr points [dict size $found]
    }
  }
  if {$bumps == 0} {
    error "no bump of $net_name fits on the die"
  }
  append text "sources.$net_name = \[\n[join $entries \n]\n\]\n"
  lappend summary "$net_name $bumps bumps $points points"
}

set handle [open $output_file w]
puts $handle "# generated by checks/power/bumps.tcl (make power-sources) from [file tail $database_file] of srq_top, not edited by hand"
puts $handle [format "# %g um pads at a %g um pitch per rail, rails staggered by a third of the pitch, %d points along each %s strap under a pad" \
  $pad $pitch $samples $layer]
puts $handle "\[power\]"
puts -nonewline $handle $text
close $handle

puts "power-sources: [join $summary {, }], $snapped bumps off their straps, [format %g $pad] um pads, $output_file"
