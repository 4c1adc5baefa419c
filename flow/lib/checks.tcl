proc check_constraints {} {
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*not found} $::sdc_log]
  if {$unmatched} {
    error "$unmatched constraint objects in $::env(FLOW_SDC) match nothing"
  }
  tee -variable setup_log {check_setup -verbose}
  if {[string trim $setup_log] ne ""} {
    error "check_setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconnected supply pins, first [lrange $open 0 9]"
  }
}
