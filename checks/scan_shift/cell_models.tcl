yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7
set output $::env(MODELS)

# typical libraries of the three threshold flavours; the function is the same at every corner
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib.gz
  }
  read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

# fillers, decaps and taps have no liberty view and no logic
set stubs [file rootname $output]_physical.v
set stream [open $stubs.[pid] w]
foreach vt {L R SL} {
  set lef [open $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  foreach line [split [read $lef] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s+CLASS CORE (SPACER|WELLTAP)} $line]} {
      puts $stream "module $macro;\nendmodule"
    }
  }
  close $lef
}
close $stream
file rename -force $stubs.[pid] $stubs

# written aside and renamed, so that checks run side by side never read half a file
write_verilog -noattr $output.[pid]
file rename -force $output.[pid] $output
