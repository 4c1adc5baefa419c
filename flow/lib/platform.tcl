set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours, the first gives flops and clock buffers
set vt_tags {L R SL}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cell libraries by corner
foreach {corner tag} {slow SS fast FF typical TT} {
  set cell_libs($corner) {}
  foreach vt $vt_tags {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    lappend cell_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# the rams have a typical view only
set ram_names {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
proc ram_lef {name} { return $::lef_dir/$name.lef }
proc ram_lib {name} { return $::lib_dir/$name.lib }

# cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DHL* DLL*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
set thread_count 8
set max_fanout 24

# signals route on M1 to M7, M8 and M9 carry supplies only
set signal_layers {M1 M7}
