set design index_file
set parameters {}
if {[info exists ::env(SRQ_COUNT)] && $::env(SRQ_COUNT) ne ""} {
  set parameters [list SRQ_COUNT $::env(SRQ_COUNT)]
}
set black_boxes {}
set rams {}
set keep_modules {}
set clock_period_ps 1250
