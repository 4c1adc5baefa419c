# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the rams have a typical view only, so they take a wider derate at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]
