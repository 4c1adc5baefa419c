source flow/lib/platform.tcl
set out $::env(FLOW_OUT)
source $platform_dir/liberty_suppressions.tcl
foreach lib $cell_libs(slow) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $out/synth.v
link_design index_file
read_sdc $::env(FLOW_SDC)

# no wire load: the figure is the logic's own delay
set report $out/grant_timing.txt
report_checks -from [get_ports ix_req_*] -path_delay max -fields {fanout} -digits 1 > $report
report_checks -from [get_ports ix_req_*] -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
set slack [sta::worst_slack_cmd max]
set worst [lindex [find_timing_paths -from [get_ports ix_req_*] -path_delay max] 0]
puts "grant paths from ix_req_*: worst slack [sta::format_time [$worst slack] 1] ps against 700 ps"
puts "all paths: worst slack [sta::format_time $slack 1] ps"
report_checks -from [get_ports ix_req_*] -path_delay max -digits 1
