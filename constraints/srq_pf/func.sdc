set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 1250
source $here/clocks.sdc
source $here/derate.sdc

# functional mode, scan and test logic idle
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $here/ports.sdc
set clk_arrival [at_mean_arrival clk]
source $here/lanes.sdc
source $here/axi.sdc
source $here/index.sdc
source $here/test.sdc
