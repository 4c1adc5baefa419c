# tree settings, which a level's clock.tcl may change: leaves of about equal load within a
# half-perimeter of 25 um, gates and matching buffers of up to four leaves each, taps of up to twelve
# loads and at most four taps a branch
set leaf_load_fF 40.0
set leaf_span 25
# a leaf under this load joins its nearest neighbour of the same gate within the wider span
set leaf_merge_fF 10.0
set leaf_merge_span 30
# leaf buffers sized by their estimated load in fF, so that small and large leaves switch alike
set leaf_masters {12 BUFx8_ASAP7_75t_SL 26 BUFx12f_ASAP7_75t_SL 1e9 BUFx16f_ASAP7_75t_SL}
set wire_fF_per_um 0.173
set gate_leaves 4
set gate_span 30
set gate_masters {1 ICGx3_ASAP7_75t_SL 2 ICGx4_ASAP7_75t_SL 99 ICGx5_ASAP7_75t_SL}
set match_leaves 4
set match_span 30
set match_masters {1 BUFx4f_ASAP7_75t_SL 2 BUFx6f_ASAP7_75t_SL 99 BUFx8_ASAP7_75t_SL}
# a ram's clock pin takes 25 fF, so a column's leaf is sized by its rams
set ram_leaf_masters {1 BUFx16f_ASAP7_75t_SL 99 BUFx24_ASAP7_75t_SL}
# rams whose clock pins face one channel, within 12 um of each other, form a column
set ram_column_span 12
set tap_buffer BUFx24_ASAP7_75t_SL
set tap_loads 12
set branch_buffer BUFx24_ASAP7_75t_SL
set root_buffer BUFx24_ASAP7_75t_SL
set balance_tolerance_ps 12
set balance_buffer BUFx2_ASAP7_75t_SL

proc item_of {iterm} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc sta_pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# registers' clock pins on a net, as items
proc register_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend items [item_of $iterm]
    }
  }
  return $items
}

# every load on a net, as items
proc load_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [item_of $iterm]
    }
  }
  return $items
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# groups of at most count items within a half-perimeter of span um, by cuts at the median of the
# longer side
proc cut_groups {items count span} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [cut_groups [lrange $sorted $half end] $count $span]]
}

# groups of ram pins, each pin within span um of another of its group
proc ram_columns {items span} {
  set columns {}
  foreach item $items {
    set joined {}
    set rest {}
    foreach column $columns {
      set near 0
      foreach other $column {
        if {abs([lindex $other 1] - [lindex $item 1]) + abs([lindex $other 2] - [lindex $item 2]) <= $span} {
          set near 1
        }
      }
      if {$near} {
        lappend joined {*}$column
      } else {
        lappend rest $column
      }
    }
    set columns [concat $rest [list [concat $joined [list $item]]]]
  }
  return $columns
}

# the net that a ram leaf's input hangs from, through the tree's buffers
proc tree_root_of_leaf {iterm} {
  global tree_roots
  array unset tree_roots
  return [tree_root [$iterm getNet]]
}

# a pin's capacitance in fF from its liberty port, by master
proc pin_load {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_loads($key)]} {
    set ::pin_loads($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $::pin_loads($key)
}

# A leaf's load in fF: its pins and a wire estimate, which is about the rectilinear Steiner length
# of pins spread evenly over their box.
proc items_load {items} {
  set load 0.0
  foreach item $items {
    set load [expr {$load + [pin_load [lindex $item 0]]}]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {sqrt([llength $items] * max($width, 1.0) * max($height, 1.0)) + ($width + $height) / 2.0}]
  return [expr {$load + $wire * $::wire_fF_per_um}]
}

# Leaves of about equal load: a group over the load or the span is cut across its longer side in
# the ratio of the leaves that its load needs, so that the parts come out near the same load.
proc leaf_groups {items} {
  set count [llength $items]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [items_load $items]
  if {$load <= $::leaf_load_fF && $width + $height <= $::leaf_span} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil($load / $::leaf_load_fF)))}]
  set cut [expr {max(1, min($count - 1, int(round(double($count) * ($parts / 2) / $parts))))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]]] [leaf_groups [lrange $sorted $cut end]]]
}

# Leaves of a gate's scattered registers come out small: each leaf under leaf_merge_fF joins the
# neighbour whose merged leaf stays within the load and leaf_merge_span, smallest merged span first.
proc merged_leaf_groups {items} {
  set groups [leaf_groups $items]
  # groups that are large enough, or small with no neighbour in reach
  set settled [lmap group $groups { expr {[items_load $group] >= $::leaf_merge_fF} }]
  while {[set small [lsearch -exact $settled 0]] >= 0} {
    set group [lindex $groups $small]
    lassign [centre $group] x y
    set best -1
    set best_span 0.0
    for {set other 0} {$other < [llength $groups]} {incr other} {
      if {$other == $small} continue
      lassign [centre [lindex $groups $other]] ox oy
      if {abs($ox - $x) + abs($oy - $y) > $::leaf_merge_span} continue
      set joined [concat $group [lindex $groups $other]]
      set xs [lmap item $joined { lindex $item 1 }]
      set ys [lmap item $joined { lindex $item 2 }]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $::leaf_merge_span || ($best >= 0 && $span >= $best_span)} continue
      if {[items_load $joined] > $::leaf_load_fF} continue
      set best $other
      set best_span $span
    }
    if {$best < 0} {
      lset settled $small 1
      continue
    }
    set joined [concat $group [lindex $groups $best]]
    set load [items_load $joined]
    set high [expr {max($small, $best)}]
    set low [expr {min($small, $best)}]
    set groups [lreplace [lreplace $groups $high $high] $low $low $joined]
    set settled [lreplace [lreplace $settled $high $high] $low $low [expr {$load >= $::leaf_merge_fF}]]
  }
  return $groups
}

# the driver of a load's net, which is the buffer just inserted above it
proc driver_inst {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver above [[$iterm getInst] getName]"
}

# one buffer a group, at the group's centre; the buffers' inputs are returned as items
proc buffer_groups {groups master prefix} {
  set made {}
  foreach group $groups {
    if {$master eq "by_load"} {
      set cell [sized_master $::leaf_masters [items_load $group]]
    } else {
      set cell $master
    }
    lassign [centre $group] x y
    set pins [lmap item $group { sta_pin_of [lindex $item 0] }]
    insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] -buffer_name $prefix
    set inst [driver_inst [lindex $group 0 0]]
    lappend made [list [$inst findITerm A] $x $y]
  }
  return $made
}

proc sized_master {masters count} {
  foreach {limit master} $masters {
    if {$count <= $limit} {
      return $master
    }
  }
  return [lindex $masters end]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# the tree below one clock net, whose rams were taken off it beforehand
proc build_designed_tree {root ram_pins} {
  global tree_roots
  array unset tree_roots
  if {![info exists ::gate_copies]} {
    set ::gate_copies 0
  }
  set block [ord::get_db_block]
  set db [ord::get_db]

  # leaves under every gate, and the gate at their centre, sized for their count
  set gates 0
  set leaves 0
  foreach inst [$block getInsts] {
    if {![is_gate $inst] || [string match clock_gate_copy* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [tree_root $clock_net] ne $root} continue
    set items [register_items $net]
    if {[llength $items] == 0} continue
    set made [buffer_groups [merged_leaf_groups $items] by_load clock_leaf]
    incr leaves [llength $made]

    # a gate whose leaves spread is cloned, one copy a region, each at its leaves' centre
    set copy 0
    foreach group [cut_groups $made $::gate_leaves $::gate_span] {
      if {$copy == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "clock_gate_copy_$::gate_copies"]
        foreach term {CLK ENA SE} {
          [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
        }
        set copy_net [odb::dbNet_create $block "clock_gate_copy_net_$::gate_copies"]
        [$gate findITerm GCLK] connect $copy_net
        foreach item $group {
          set leaf [lindex $item 0]
          $leaf disconnect
          $leaf connect $copy_net
        }
        incr ::gate_copies
      }
      lassign [centre $group] x y
      place_at $gate $x $y
      $gate swapMaster [$db findMaster [sized_master $::gate_masters [llength $group]]]
      incr copy
      incr gates
    }
  }

  # leaves of the registers that have no gate, under matching buffers by region
  set made [buffer_groups [merged_leaf_groups [register_items $root]] by_load clock_leaf]
  incr leaves [llength $made]
  set matchers 0
  foreach group [cut_groups $made $::match_leaves $::match_span] {
    buffer_groups [list $group] [sized_master $::match_masters [llength $group]] clock_match
    incr matchers
  }

  # Each column of rams hangs from a leaf of its own, which the H-tree takes as it takes a gate. The
  # leaf sits a stage above the registers' leaves and is balanced to the registers that feed its rams.
  set columns 0
  set ram_items {}
  foreach iterm $ram_pins {
    $iterm connect $root
    lappend ram_items [item_of $iterm]
  }
  foreach column [ram_columns $ram_items $::ram_column_span] {
    buffer_groups [list $column] [sized_master $::ram_leaf_masters [llength $column]] clock_ram
    incr columns
  }

  # an H-tree over the gates, matching buffers and columns
  set items [load_items $root]
  set ::tree_upper {}
  set ::htree_levels_seen 0
  set depth 0
  while {[llength $items] > 4 * $::tap_loads * (1 << (2 * $depth))} {
    incr depth
  }
  set top [htree_region $items $depth]

  # each ram column's leaf hangs from its nearest tap
  foreach ram_leaf [$block getInsts] {
    if {![string match *clock_ram* [$ram_leaf getName]]} continue
    set input [$ram_leaf findITerm A]
    if {[tree_root_of_leaf $input] ne $root} continue
    lassign [item_of $input] - x y
    set nearest ""
    foreach tap $::tree_upper {
      if {![string match *clock_tap* [$tap getName]]} continue
      lassign [item_of [$tap findITerm A]] - tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $tap
        set nearest_distance $distance
      }
    }
    $input disconnect
    $input connect [[$nearest findITerm Y] getNet]
  }

  # The root's arms reach across the level from the pin, so the root drives two halves' branches
  # rather than four quarters' (run clk-t6 read 99 ps of slew at the far quarters).
  if {[llength $top] > 2} {
    set top [lmap half [median_halves $top] { branch_over $half }]
  }

  # a root buffer at the pin, where the pin's driver could not drive the first arm itself
  if {$::root_buffer ne ""} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set pin_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu + 2.0}]
    insert_buffer -load_pins [lmap item $top { sta_pin_of [lindex $item 0] }] -buffer_cell $::root_buffer \
      -location [list $px $py] -buffer_name clock_root
    set root_inst [driver_inst [lindex $top 0 0]]
    lappend ::tree_upper $root_inst
    repeat_long_arms $root_inst
  }
  mark_tree_nets $root
  puts "clock: [$root getName] designed tree, $gates gates, $matchers matching buffers, $leaves leaves, $::htree_levels_seen\
 branches, [llength $top] under the root, [llength $ram_pins] rams in $columns columns"
}

# loads in fF at the current corner of the leaves whose names match a pattern
proc leaf_loads {pattern} {
  set loads {}
  set scene [sta::cmd_scene]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set net [sta::find_net [[[$inst findITerm Y] getNet] getName]]
    lappend loads [expr {[$net capacitance $scene max] * 1e15}]
  }
  return [lsort -real $loads]
}

proc load_summary {loads} {
  if {[llength $loads] == 0} {
    return "no leaves"
  }
  return [format "%d leaves, min %.1f, median %.1f, max %.1f fF" [llength $loads] [lindex $loads 0] \
    [lindex $loads [expr {[llength $loads] / 2}]] [lindex $loads end]]
}

proc report_leaf_loads {} {
  puts "clock: register leaf loads, [load_summary [leaf_loads *clock_leaf*]]"
}

# the slower of a pin's rising and falling slews over the loaded corners, in ps
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Leaf loads, the worst slew at a register or ram clock pin (leaf) and at a load of the nets from
# the root to the taps (branch), into the stage's clock report.
proc report_tree_figures {stage} {
  set leaf [list 0.0 ""]
  set branch [list 0.0 ""]
  foreach net [[ord::get_db_block] getNets] {
    set rule [expr {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"}]
    set driver [driver_or_self $net]
    set leaf_net [expr {$driver ne "" && [regexp {clock_(leaf|ram)} [$driver getName]]}]
    if {!$rule && !$leaf_net} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [pin_slew [sta_pin_of $iterm]]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$leaf_net && $slew > [lindex $leaf 0]} {
        set leaf [list $slew $name]
      }
      if {$rule && $slew > [lindex $branch 0]} {
        set branch [list $slew $name]
      }
    }
  }
  set lines [list \
    "register leaf loads: [load_summary [leaf_loads *clock_leaf*]]" \
    "ram leaf loads: [load_summary [leaf_loads *clock_ram*]]" \
    [format "worst leaf slew: %.1f ps at %s" {*}$leaf] \
    [format "worst branch slew: %.1f ps at %s" {*}$branch]]
  set report [open $::out/reports/$stage.clock.txt a]
  foreach line $lines {
    puts $report $line
    puts "clock: $line"
  }
  close $report
}

# a net's driving instance, or a dummy name where a port drives it
proc driver_or_self {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return [lindex [$net getBTerms] 0]
}

# halves of a set of items, cut at the median across their longer side
proc median_halves {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# The buffers that drive a region of the tree, at most four, as items. A region at the given depth
# of quarters below the tree's top gets its taps, of at most tap_loads loads each. A larger region is
# cut into quarters of equal count, at the median across the longer side and each half again, and
# each quarter's buffers get a branch midway between them, so that every tap sits at the same depth
# and no branch drives more than four buffers.
proc htree_region {items depth} {
  if {$depth == 0} {
    set taps [buffer_groups [cut_groups $items $::tap_loads 1e9] $::tap_buffer clock_tap]
    foreach tap $taps {
      lappend ::tree_upper [[lindex $tap 0] getInst]
    }
    return $taps
  }
  set quarters {}
  foreach half [median_halves $items] {
    lappend quarters {*}[median_halves $half]
  }
  set made {}
  foreach quarter $quarters {
    if {[llength $quarter]} {
      lappend made [branch_over [htree_region $quarter [expr {$depth - 1}]]]
    }
  }
  return $made
}

# An arm of the root longer than arm_limit um gets repeaters at even steps along an L, upright from
# the root first. The partition's east half hangs 161 um from its pin (59.6 ps of slew at SS) and
# the top's ring clock tap 216 um from its port (81.7 ps).
set arm_limit 110
proc repeat_long_arms {driver} {
  lassign [item_of [$driver findITerm Y]] - xd yd
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [item_of $iterm] - xl yl
    set vertical [expr {abs($yl - $yd)}]
    set length [expr {$vertical + abs($xl - $xd)}]
    set count [expr {int(ceil($length / $::arm_limit)) - 1}]
    set load $iterm
    for {set step $count} {$step >= 1} {incr step -1} {
      set walked [expr {$length * $step / ($count + 1)}]
      if {$walked <= $vertical} {
        set x $xd
        set y [expr {$yd + ($yl > $yd ? $walked : -$walked)}]
      } else {
        set y $yl
        set x [expr {$xd + ($xl > $xd ? 1 : -1) * ($walked - $vertical)}]
      }
      insert_buffer -load_pins [list [sta_pin_of $load]] -buffer_cell $::branch_buffer -location [list $x $y] \
        -buffer_name clock_branch
      set repeater [driver_inst $load]
      lappend ::tree_upper $repeater
      set load [$repeater findITerm A]
    }
    if {$count > 0} {
      puts [format "clock: %.1f um arm from %s to %s, %d repeaters" $length [$driver getName] [[$iterm getInst] getName] $count]
    }
  }
}

# a branch buffer midway between the given buffers, as an item
proc branch_over {children} {
  set pins [lmap item $children { sta_pin_of [lindex $item 0] }]
  set xs [lmap item $children { lindex $item 1 }]
  set ys [lmap item $children { lindex $item 2 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  insert_buffer -load_pins $pins -buffer_cell $::branch_buffer -location [list $x $y] -buffer_name clock_branch
  set inst [driver_inst [lindex $children 0 0]]
  lappend ::tree_upper $inst
  incr ::htree_levels_seen
  return [list [$inst findITerm A] $x $y]
}

# the registers' clock pins one leaf below a gate or matching buffer
proc stage_registers {inst} {
  set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
  set pins {}
  if {[string match *clock_ram* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [sta_pin_of $iterm]
      }
    }
    return $pins
  }
  foreach leaf_input [[[$inst findITerm $output] getNet] getITerms] {
    if {![$leaf_input isInputSignal]} continue
    set leaf [$leaf_input getInst]
    if {![regexp {clock_(leaf|ram)} [$leaf getName]]} continue
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [sta_pin_of $iterm]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the clock pins of the registers whose outputs reach a stage's rams
proc feeding_registers {pins} {
  set inputs {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend inputs [sta_pin_of $iterm]
      }
    }
  }
  set clocks {}
  foreach inst [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![[$db_inst getMaster] isSequential] || [[$db_inst getMaster] getName] in $::rams} continue
    set clock [$db_inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend clocks [sta_pin_of $clock]
    }
  }
  return $clocks
}

# Gates and matching buffers whose registers are early get a buffer ahead of them, a level at a
# time, until every group's mean lies within the tolerance of the latest group's at the start. A
# column of rams is aimed at the mean of the registers that feed its rams instead.
proc balance_stages {root tolerance rounds} {
  global tree_roots
  array unset tree_roots
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst] || [regexp {clock_(match|ram)} [$inst getName]]} {
      set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
      if {[$input getNet] eq "NULL" || [tree_root [$input getNet]] ne $root} continue
      set pins [stage_registers $inst]
      if {[llength $pins] == 0} continue
      set feeders {}
      if {[string match *clock_ram* [$inst getName]]} {
        set feeders [feeding_registers $pins]
      }
      lappend stages [list $inst $pins $feeders]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set means {}
    foreach stage $stages {
      lappend means [mean_arrival [lindex $stage 1]]
    }
    if {$round == 0} {
      set common [tcl::mathfunc::max {*}[lmap stage $stages mean $means { expr {[llength [lindex $stage 2]] ? 0.0 : $mean} }]]
      set order [lsort -real -decreasing -indices $means]
      foreach index [lrange $order 0 4] {
        set inst [lindex $stages $index 0]
        puts [format "clock: late group %s, %d registers, %.1f ps" [$inst getName] [llength [lindex $stages $index 1]] \
          [lindex $means $index]]
      }
    }
    set added 0
    foreach stage $stages mean $means {
      lassign $stage inst pins feeders
      set target [expr {[llength $feeders] ? [mean_arrival $feeders] : $common}]
      if {[llength $feeders]} {
        puts [format "clock: column %s, rams at %.1f ps, %d feeding registers at %.1f ps" [$inst getName] $mean \
          [llength $feeders] $target]
      }
      if {$target - $mean <= $tolerance} continue
      set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
      lassign [item_of $input] - x y
      insert_buffer -load_pins [list [sta_pin_of $input]] -buffer_cell $::balance_buffer \
        -location [list [expr {$x - 1.0}] $y] -buffer_name clock_balance
      [[[driver_inst $input] findITerm Y] getNet] setSigType SIGNAL
      incr added
    }
    puts [format "clock: [$root getName] balance round %d, group means %.1f to %.1f ps, target %.1f ps, %d buffers added" $round \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $common $added]
    if {$added == 0} {
      return
    }
    estimate_parasitics -placement
  }
}

# The nets from the root to the taps, the trunk's among them, are marked as clock nets, which carry
# the wide rule on M6 and M7 and are estimated as such. They are the nets driven by the port and by
# the buffers that the tree's builders recorded in tree_upper. The nets below stay signal nets,
# whatever type synthesis or an inserted buffer gave them.
proc mark_tree_nets {net} {
  set upper [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in [lmap inst $::tree_upper { $inst getName }]} {
      set upper 1
    }
  }
  $net setSigType [expr {$upper ? "CLOCK" : "SIGNAL"}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      mark_tree_nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      mark_tree_nets [[$inst findITerm Y] getNet]
    }
  }
}

# the nets of the designed trees that carry the wide rule
proc tree_rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# Every register and ram clock pin hangs from a leaf of a designed clock's tree, and a pin that does
# not, is left unconnected or sits on a net without a driver stops the stage.
proc check_tree_sinks {ports} {
  global tree_roots
  array unset tree_roots
  set left {}
  set sinks 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set ram [expr {[$master getName] in $::rams}]
    if {!$ram && (![$master isSequential] || [$master isBlock] || [is_gate $inst])} continue
    set clock [$inst findITerm [expr {$ram ? "clk" : "CLK"}]]
    if {$clock eq "NULL"} continue
    incr sinks
    set name "[$inst getName]/[[$clock getMTerm] getName]"
    if {[$clock getNet] eq "NULL"} {
      lappend left "$name (unconnected)"
      continue
    }
    if {[catch {driver_inst $clock} driver]} {
      lappend left "$name (no driver)"
      continue
    }
    if {![regexp {clock_(leaf|ram)} [$driver getName]]} {
      lappend left "$name ([$driver getName])"
      continue
    }

    # the leaf's tree leads to a designed clock's port, behind a gate or not
    set root [tree_root [$clock getNet]]
    foreach other [$root getITerms] {
      if {[$other isOutputSignal] && [is_gate [$other getInst]]} {
        set root [tree_root [[[$other getInst] findITerm CLK] getNet]]
      }
    }
    set port [lmap bterm [$root getBTerms] { $bterm getName }]
    if {[lindex $port 0] ni $ports} {
      lappend left "$name (off the designed clocks)"
    }
  }
  if {[llength $left]} {
    error "clock: [llength $left] clock pins not on a leaf of the designed tree: [lrange $left 0 9]"
  }
  puts "clock: $sinks register and ram clock pins, each on a leaf of a designed tree"
}

# The global router counts a hundred times the usage of a net of the wide rule on a gcell edge where
# no layer of the net's range has the tracks that the rule takes, which a gcell partly under an M6 or
# M7 strap lacks, and drops the rule on a net still crossing such an edge when congestion stays
# (GRT-0273). A net's Steiner points lie on its pins' coordinates, so the rule's pins are kept clear of
# the straps. The clearance is found, not derived: at 0.35 um both levels' first global routes kept the
# rule (Rule drops at global route), though a gcell 0.13 um under a strap had lacked the tracks.
set rule_pin_clearance_um 0.35
set rule_pin_reach_um 8.0

# the M6 and M7 straps' boxes, widened across their length by the clearance, in dbu
proc strap_keepouts {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($::rule_pin_clearance_um * $dbu)}]
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        switch [[$box getTechLayer] getName] {
          M6 { lappend boxes [list [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]] }
          M7 { lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]] }
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "clock: no M6 or M7 strap found to keep the rule's pins clear of"
  }
  return $boxes
}

proc in_keepout {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# the movable cells with a pin on a net of the rule, each with its pins' points on those nets
proc rule_cells {} {
  set cells {}
  foreach net [tree_rule_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::rams} continue
      if {[drives_block $inst]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "clock: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      dict lappend cells $inst [list $x $y]
    }
  }
  return $cells
}

# the gate that sits beside a hardened block's clock pin stays there
proc drives_block {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc rule_pins_under_straps {cells boxes} {
  set under {}
  dict for {inst points} $cells {
    foreach point $points {
      if {[in_keepout {*}$point $boxes]} {
        lappend under $inst
        break
      }
    }
  }
  return $under
}

# Free stretches of the rows: for each row's y, its sites' extent and the cells' spans on it, in dbu.
proc row_occupancy {} {
  global row_extent row_spans
  array unset row_extent
  array unset row_spans
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_extent([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      lappend row_spans($y) [list [$box xMin] [$box xMax] $inst]
    }
  }
  # Full placement blockages, such as the rows beside an unfed rail, and macros' halos take no cell
  # either (design review, P7).
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    foreach y [array names row_extent] {
      if {$y < $y1 && $y + $height > $y0} {
        lappend row_spans($y) [list $x0 $x1 keepout]
      }
    }
  }
}

# whether a cell of the given width fits at x on the row at y, clear of every other cell, or with
# only_held clear of the held cells (held_cells), fixed cells (end caps, taps) and keepouts alone,
# since legalization moves none of those
proc site_free {inst x y width {only_held 0}} {
  global row_extent row_spans held_cells
  if {![info exists row_extent($y)]} {
    return 0
  }
  set inside 0
  foreach extent $row_extent($y) {
    lassign $extent x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {![info exists row_spans($y)]} {
    return 1
  }
  foreach span $row_spans($y) {
    lassign $span x0 x1 other
    if {$only_held && $other ne "keepout" && ![info exists held_cells($other)] && ![$other isFixed]} continue
    if {$other ne $inst && $x < $x1 && $x + $width > $x0} {
      return 0
    }
  }
  return 1
}

proc move_span {inst old_y new_x new_y width} {
  global row_spans
  set kept {}
  foreach span $row_spans($old_y) {
    if {[lindex $span 2] ne $inst} {
      lappend kept $span
    }
  }
  set row_spans($old_y) $kept
  lappend row_spans($new_y) [list $new_x [expr {$new_x + $width}] $inst]
}

# Each cell of the rule's nets with a pin within the clearance of a strap moves to the nearest free
# sites, by whole sites and by pairs of rows so that its orientation holds, where all its pins on
# those nets are clear. Legalization then finds nothing to move. Cells of more than one row's height,
# or without such a place within reach, stay and are reported by name.
proc clear_rule_pins {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  set reach [expr {round($::rule_pin_reach_um * $dbu / $site_w)}]
  set boxes [strap_keepouts]
  set cells [rule_cells]
  set under [rule_pins_under_straps $cells $boxes]
  set count [llength $under]
  row_occupancy
  set moved 0
  set pushed 0
  global held_cells
  array unset held_cells
  foreach inst [dict keys $cells] {
    set held_cells($inst) 1
  }
  # A cell with no free place clear of the straps within reach (G5: a tap under a strap crossing in
  # a full row) goes to the nearest clear place that no held cell, fixed cell or keepout takes, and
  # legalization moves the other cells out of its way.
  foreach inst $under {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {[[$inst getMaster] getHeight] > $row_h} continue
    set best ""
    foreach only_held {0 1} {
      if {$best ne ""} break
      if {$only_held} {
        incr pushed
      }
      foreach rows {0 2 -2 4 -4 6 -6 8 -8 10 -10} {
        set dy [expr {$rows * $row_h}]
        for {set step 0} {$step <= $reach} {incr step} {
          foreach sign {1 -1} {
            set dx [expr {$sign * $step * $site_w}]
            set cost [expr {abs($dx) + abs($dy)}]
            if {$best ne "" && $cost >= [lindex $best 0]} continue
            set clear 1
            foreach point [dict get $cells $inst] {
              lassign $point px py
              if {[in_keepout [expr {$px + $dx}] [expr {$py + $dy}] $boxes]} {
                set clear 0
                break
              }
            }
            if {$clear && [site_free $inst [expr {$x + $dx}] [expr {$y + $dy}] $width $only_held]} {
              set best [list $cost $dx $dy]
            }
          }
        }
      }
    }
    if {$best eq ""} {
      incr pushed -1
      continue
    }
    lassign $best cost dx dy
    move_span $inst $y [expr {$x + $dx}] [expr {$y + $dy}] $width
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    incr moved
  }
  # every cell of the rule's nets holds while the rest is legalized, since a cell left free was moved
  # and mirrored beside a strap
  set held [dict keys [rule_cells]]
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set under [rule_pins_under_straps [rule_cells] $boxes]
  puts "clock: $count cells on the rule's nets had a pin within $::rule_pin_clearance_um um of an M6 or M7 strap,\
    $moved moved clear ($pushed of them pushing other cells aside), [llength $under] still within"
  set report [open $::out/reports/rule_pins.txt w]
  puts $report "$count cells within $::rule_pin_clearance_um um of a strap, $moved moved ($pushed pushing other cells aside), [llength $under] left"
  foreach inst $under {
    puts $report "left [$inst getName] [[$inst getMaster] getName]"
  }
  close $report
  return [llength $under]
}
