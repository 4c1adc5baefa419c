source flow/lib/platform.tcl
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/$level/setup.tcl

set lefs [concat $tech_lef $cell_lefs [lmap ram $rams {ram_lef $ram}] [dict values $block_lefs]]
set streams [lmap vt $vt_tags {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
foreach {block view} $block_lefs {
  lappend streams [file dirname $view]/6_final.gds
}

# the rams have no layout in the kit and stay black boxes, a block's rams too
exec klayout -zz -r flow/lib/stream.py -rd tech=$platform_dir/KLayout/asap7.lyt -rd design=$design \
  -rd definition=$out/6_final.def -rd lefs=[join $lefs] -rd streams=[join $streams] \
  -rd black_boxes=[join $ram_names] -rd output=$out/6_final.gds >@ stdout 2>@ stderr

# picture of the routed layout
set die [exec awk {/^DIEAREA/ {print $7, $8; exit}} $out/6_final.def]
set image_width 900
set image_height [expr {round($image_width * [lindex $die 1] / double([lindex $die 0]))}]
exec klayout -zz -r flow/lib/picture.py -rd layout=$out/6_final.gds -rd properties=$platform_dir/KLayout/asap7.lyp \
  -rd image=$out/${design}_routed.png -rd width=$image_width -rd height=$image_height >@ stdout 2>@ stderr
