set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 1250
set ring_clk_period 5000
source $here/clocks.sdc
source $here/derate.sdc

# memory test, scan idle
set_case_analysis 0 [get_ports {test_mode scan_en}]
# memory test owns the context ram port: the flop has only QN, so QN low holds bist_busy high
set_case_analysis 0 [get_pins {u_power/bist_busy*/QN}]

source $here/ports.sdc
set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]
source $here/lanes.sdc
source $here/axi.sdc
source $here/doorbells.sdc
source $here/ring.sdc
source $here/test.sdc
source $here/async.sdc
