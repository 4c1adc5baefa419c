set clk_inputs [concat $lane_inputs $axi_inputs $south_inputs $clk_test_inputs]
set clk_outputs [concat $lane_outputs $axi_outputs $south_outputs $clk_test_outputs]
set_input_delay {*}$clk_arrival -max [expr {0.4 * $clk_period}] $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max [expr {0.4 * $clk_period}] $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

set ring_clk_inputs [concat $ring_inputs $ring_test_inputs]
set ring_clk_outputs [concat $ring_outputs $ring_test_outputs]
set_input_delay {*}$ring_arrival -max [expr {0.4 * $ring_clk_period}] $ring_clk_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_clk_inputs
set_output_delay {*}$ring_arrival -max [expr {0.4 * $ring_clk_period}] $ring_clk_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_clk_outputs
