# worst setup and hold of each corner alone
proc report_corners {stage} {
  set reports $::out/reports
  set by_corner [open $::out/corners.csv a]
  foreach corner $::corners {
    set line "$::design,$stage,$corner"
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
        set slack [sta::format_time [$path slack] 1]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      append line ",$worst"
    }
    puts $by_corner $line
    puts "corner summary (design,stage,corner,setup wns ps,hold wns ps): $line"
    report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$stage.$corner.setup_ends.txt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$stage.$corner.hold_ends.txt
    report_checks -scenes $corner -path_delay min -fields {fanout cap slew} -digits 1 > $reports/$stage.$corner.hold_worst.txt
  }
  close $by_corner
}
