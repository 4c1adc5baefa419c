set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 1250
set ring_clk_period 5000
source $here/clocks.sdc
source $here/derate.sdc

# scan_en and test_mode stay free, so that the flow repairs hold on shift paths too
source $here/ports.sdc
set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]
source $here/lanes.sdc
source $here/axi.sdc
source $here/doorbells.sdc
source $here/ring.sdc
source $here/test.sdc
source $here/async.sdc

# test_mode is held steady in every mode, so the flow times it from the clock edge only to keep its
# fanout buffered; at 40% of the cycle its path through the clamps to the outputs would have no time left
set_input_delay {*}$clk_arrival -max 0 [get_ports test_mode]
