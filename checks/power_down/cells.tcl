yosys -import

# behavioural models of the kit's typical-corner cells, clock gate excepted
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach threshold {RVT LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*] {
      read_liberty -ignore_miss_func $lib
    }
  }
}
write_verilog -noattr $::env(CELLS_OUT)
