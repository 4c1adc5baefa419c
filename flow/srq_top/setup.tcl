set design srq_top
set parameters {}
if {[info exists ::env(SRQ_COUNT)] && $::env(SRQ_COUNT) ne ""} {
  set parameters [list SRQ_COUNT $::env(SRQ_COUNT)]
}
set black_boxes {srq_pf}
set rams {fakeram7_128x64}
set keep_modules {pf_clamp}
set clock_period_ps 1250
set supply VDD
set ram_halo 2.0
set partition_halo 1.0
set block_lefs [list srq_pf [file dirname $out]/srq_pf/srq_pf.lef]
set block_views [list srq_pf [file dirname $out]/srq_pf/srq_pf]
set block_supplies {u_pf VDD_PF}
set place_density 0.60
set scan_chains {clk {8 11} ring_clk {19 1}}

# With a site of padding on each side the index file filled 64% of the free area and global routing
# overflowed in the middle of the strip (run top-11), so cells go unpadded and spread where routing
# crowds.
set place_padding 0
set place_routability 1
