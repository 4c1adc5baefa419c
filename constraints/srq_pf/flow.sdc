set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 1250
source $here/clocks.sdc
source $here/derate.sdc

# scan_en and test_mode stay free, so that the flow repairs hold on shift paths too
source $here/ports.sdc
set clk_arrival [at_mean_arrival clk]
source $here/lanes.sdc
source $here/axi.sdc
source $here/index.sdc
source $here/test.sdc
