# the top's 40% of the period plus its share, as for the lanes
set_input_delay {*}$clk_arrival -max [expr {0.4 * $clk_period + 65}] $test_inputs
set_input_delay {*}$clk_arrival -min 0 $test_inputs
set_output_delay {*}$clk_arrival -max [expr {0.4 * $clk_period + 110}] $test_outputs
set_output_delay {*}$clk_arrival -min 0 $test_outputs
