set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 1250
source $here/clocks.sdc
source $here/derate.sdc

# memory test, scan idle
set_case_analysis 0 [get_ports {test_mode scan_en}]
# the test owns every ram port: the flop has only QN, so QN low holds active high
set_case_analysis 0 [get_pins {u_mbist/active*/QN}]

source $here/ports.sdc
set clk_arrival [at_mean_arrival clk]
source $here/lanes.sdc
source $here/axi.sdc
source $here/index.sdc
source $here/test.sdc
