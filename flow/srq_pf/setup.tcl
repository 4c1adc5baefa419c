set design srq_pf
set parameters {}
set black_boxes {}
set rams {fakeram_256x128 fakeram7_256x32}
set keep_modules {}
set clock_period_ps 1250
set supply VDD_PF
set ram_halo 2.0
set block_lefs {}
set block_views {}
set block_supplies {}
set place_density 0.60
set scan_chains {clk {0 8}}
