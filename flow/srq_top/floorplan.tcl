# pins: lanes north over their partition quarter, axi east beside the partition, doorbells,
# events and ring south, clocks and resets southwest, power manager and test west
proc place_level_pins {} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]
  set partition [[[ord::get_db_block] findInst u_pf] getBBox]
  set partition_x [expr {[$partition xMin] / $dbu}]
  set partition_y [expr {[$partition yMin] / $dbu}]
  set partition_width [expr {[$partition getDX] / $dbu}]
  set quarter [expr {$partition_width / 4.0}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set west [expr {$partition_x + $lane * $quarter + 1.0}]
    set_io_pin_constraint -pin_names [get_ports lane${lane}_*] -region top:$west-[expr {$west + $quarter - 2.0}]
  }
  set_io_pin_constraint -pin_names [get_ports axi_*] -region right:[expr {$partition_y + 1.0}]-[expr {$height - 1.0}]
  set_io_pin_constraint -pin_names [get_ports {db_* ev_* ring_in_* ring_out_*}] -region bottom:20-[expr {$width - 20.0}]
  set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_clk ring_rst_n}] -region bottom:1-12
  set_io_pin_constraint -pin_names [get_ports {pm_* test_mode scan_en scan_in* scan_out*}] -region left:2-[expr {$partition_y - 2.0}]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 0.096
}

# placed again once the cells are, so that pins follow their registers
if {[info exists pins_only]} {
  return
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Die from the synthesized cells of both levels and all thirteen rams at 53% flat utilization. Cell
# area grows by about a quarter from synthesis to routing (scan flops, port buffers, repair, the tree
# and hold buffers), so cells count at 1.25 times their synthesized area.
set utilization 0.53
set growth 1.25
set cell_area 0.0
set ram_area 0.0
foreach file [list $out/synth_area.txt [file dirname $out]/srq_pf/synth_area.txt] {
  set areas [open $file]
  foreach {name value} [read $areas] {
    switch $name {
      cell_area_um2 { set cell_area [expr {$cell_area + $value}] }
      ram_area_um2 { set ram_area [expr {$ram_area + $value}] }
    }
  }
  close $areas
}
set core_area [expr {($growth * $cell_area + $ram_area) / $utilization}]

# outline, 3:2, whose core of (1.5 h - 2 m) x (h - 2 m) gives that area; the height is taken in
# whole pairs of rows, so that the width is a whole number of sites
set margin 0.540
set row_pair 0.540
set height [expr {(5 * $margin + sqrt($margin * $margin + 6 * $core_area)) / 3}]
set height [format %.3f [expr {round($height / $row_pair) * $row_pair}]]
set width [format %.3f [expr {1.5 * $height}]]
puts [format "die: cells %.1f um2, rams %.1f um2, core %.1f um2, die %.3f x %.3f um" \
  $cell_area $ram_area $core_area $width $height]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partition in the north and east, with channels for port buffers and clamps on both sides
set north_channel 6.0
set east_channel 8.0
set partition [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srq_pf"} continue
  set inst
}] 0]
set partition_width [expr {[[$partition getMaster] getWidth] / double($dbu)}]
set partition_height [expr {[[$partition getMaster] getHeight] / double($dbu)}]
set partition_x [expr {$width - $east_channel - $partition_width}]
set partition_y [expr {$height - $north_channel - $partition_height}]
if {$partition_x < $margin || $partition_y < $margin} {
  error "the partition and its channels do not fit the $width x $height um die"
}
place_macro -macro_name [$partition getName] -location [list $partition_x $partition_y] -orientation R0

# context ram at the east end of the south strip, pins facing the index file
set context [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set inst
}] 0]
set context_width [expr {[[$context getMaster] getWidth] / double($dbu)}]
set context_height [expr {[[$context getMaster] getHeight] / double($dbu)}]
set context_x [expr {$partition_x + $partition_width - $context_width}]
set context_y [expr {($partition_y - $context_height) / 2.0}]
place_macro -macro_name [$context getName] -location [list $context_x $context_y] -orientation R0

# keep-outs
foreach {inst halo} [list $partition $partition_halo $context $ram_halo] {
  set halo [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# The north and east channels hold the partition's port buffers and clamps. Index logic that the
# placer spread into them reached the strip only across the partition, where routing has no tracks
# (11,591 global-route cells over capacity in a trial), so they take cells at a quarter density. The
# west column joins the strip at its west end, and index logic there routes down the column.
set partition_top [expr {$partition_y + $partition_height}]
set partition_east [expr {$partition_x + $partition_width}]
foreach {x0 y0 x1 y1} [list \
    0 $partition_top $width $height \
    $partition_east $partition_y $width $partition_top] {
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 25
}

# pdngen cuts the core's straps inside the partition's halo, so a row that reaches into the halo
# has the rail there without vias: the row at y 50.76 um, 0.03 um below the halo, read about ten
# times the VSS drop of the rest of the strip (run top-21). Such rows take no cells.
set halo_bottom [expr {$partition_y - $partition_halo}]
set halo_top [expr {$partition_top + $partition_halo}]
foreach row [$block getRows] {
  set y0 [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set y1 [expr {$y0 + [[$row getSite] getHeight] / double($dbu)}]
  foreach edge [list $halo_bottom $halo_top] {
    if {$y0 < $edge && $y1 > $edge} {
      puts "floorplan: no cells in the row at y $y0 um, which reaches into the partition's halo"
      create_blockage -region [list [expr {$partition_x - $partition_halo}] $y0 \
        [expr {$partition_east + $partition_halo}] $y1]
    }
  }
}

place_level_pins
