set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 10000
source $here/clocks.sdc
source $here/derate.sdc

# scan shift, chains selected
set_case_analysis 1 [get_ports {test_mode scan_en}]

source $here/ports.sdc
set clk_arrival [at_mean_arrival clk]
source $here/shift_ports.sdc
