set libs [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_?VT_SS_nldm_2*.lib* \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]
foreach lib [concat $libs [glob build/lib/*.lib]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# an estimated tree with a trunk of STAGES buffers ahead of the fanout levels
source scripts/axi_insertion/tree.tcl
build_tree clk $::env(STAGES)
if {[llength [get_ports -quiet ring_clk]]} {
  build_tree ring_clk 2
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set axi [get_ports {axi_ar* axi_rready}]
puts [format "RESULT mean_arrival_ps %.1f" [mean_clock_arrival clk]]
report_checks -to $axi -path_delay max -format full_clock_expanded -digits 1
report_checks -to $axi -path_delay min -format full_clock_expanded -digits 1
