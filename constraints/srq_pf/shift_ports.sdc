# 40% of the shift period on every port, as at the top, whose own share is a few tenths of a percent of it
set shift_inputs [concat $lane_inputs $axi_inputs $grant_inputs $top_register_inputs $test_inputs]
set shift_outputs [concat $lane_outputs $axi_outputs $pin_register_outputs $test_outputs]
set_input_delay {*}$clk_arrival -max [expr {0.4 * $clk_period}] $shift_inputs
set_input_delay {*}$clk_arrival -min 0 $shift_inputs
set_output_delay {*}$clk_arrival -max [expr {0.4 * $clk_period}] $shift_outputs
set_output_delay {*}$clk_arrival -min 0 $shift_outputs
