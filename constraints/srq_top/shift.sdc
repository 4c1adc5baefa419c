set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 10000
set ring_clk_period 10000
source $here/clocks.sdc
source $here/derate.sdc

# scan shift, chains selected and reset synchronizers bypassed
set_case_analysis 1 [get_ports {test_mode scan_en}]

source $here/ports.sdc

# the tester drives and loads every port alike
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $axi_inputs
set_load 4 $axi_outputs

set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]
source $here/shift_ports.sdc
source $here/async.sdc

# db_ready is the doorbell register ANDed with rst_n, so that it falls as rst_n asserts. async.sdc
# bounds every path from rst_n by one core clock of the functional mode (1.25 ns), which less the
# output budget of scan shift (40% of its 10 ns clock) left -2.75 ns. The same rule at the shift
# clock is one shift cycle less that budget; the tester holds rst_n steady through the shift.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports db_ready]
