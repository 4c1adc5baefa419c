source checks/flat_timing/read_design.tcl

# The arrival at a clock pin is taken midway between its early and late arrival, which under the
# symmetric 5% derate is the arrival without derate. Clock gates are no sinks and are left out.
set arrivals {}
set unclocked 0
set rams 0
set listing [open $reports/arrivals.txt w]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    puts $listing "[get_full_name $pin] clocks [llength $clocks] early $early late $late"
    continue
  }
  set clock [get_full_name $clocks]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr rams
  }
  set arrival [expr {($early + $late) / 2.0}]
  set part [expr {[string match u_pf/* [get_full_name $pin]] ? "srq_pf" : $level}]
  dict lappend arrivals "$clock all" $arrival
  dict lappend arrivals "$clock $part" $arrival
  puts $listing [format "%s %s %s %.1f" [get_full_name $pin] $clock $part $arrival]
}
close $listing
puts "check sinks unclocked $unclocked rams $rams"

foreach {group values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "check arrival %s sinks %d min %.1f mean %.1f max %.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts "check end"
