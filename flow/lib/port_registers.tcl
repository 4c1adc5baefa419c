set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the flop that drives an output port, through at most two inverters or buffers
proc output_register {net} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the flop that an input port feeds alone; until the chains are stitched its SI shares the net
proc input_register {net} {
  set insts {}
  set data 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict set insts [$iterm getInst] 1
    if {[[$iterm getMTerm] getName] eq "D"} {
      set data 1
    }
  }
  if {[dict size $insts] != 1 || !$data} {
    return ""
  }
  set inst [lindex [dict keys $insts] 0]
  return [expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}]
}

# Port registers go beside their pins and stay there through global placement, since the port
# budgets leave them about 20 um of wire. Detailed placement releases them.
set inset [expr {round(1.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} continue
  set flop [expr {[$bterm getIoType] eq "OUTPUT" ? [output_register $net] : [input_register $net]}]
  if {$flop eq "" || [$flop getPlacementStatus] eq "FIRM"} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]
  set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  incr moved
}
puts "port registers: $moved placed beside their pins"
