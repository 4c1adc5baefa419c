source flow/lib/open.tcl
source flow/lib/checks.tcl
read_physical
read_verilog $out/synth.v
link_design $design
read_constraints
check_constraints

# synthesized cell and ram area, which size the top's die
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set ram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] in $rams} {
    set ram_area [expr {$ram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set areas [open $out/synth_area.txt w]
puts $areas [format "cell_area_um2 %.1f\nram_area_um2 %.1f" $cell_area $ram_area]
close $areas

# The mapper's buffers go, and repair buffers the nets that need it from their placed loads. Placed
# as the mapper left them, they took the top's global route from 594,059 to 707,643 um of wire and
# from 1,678 to 26,738 overflowing cells (placed top of run top-12, five iterations each).
remove_buffers

source flow/$level/floorplan.tcl
check_macros

# taps, with rows cut around every macro
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $ram_halo -halo_width_y $ram_halo

report_design_area
write_db $out/2_floorplan.odb
