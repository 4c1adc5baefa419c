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
