set test_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_arrival -max $test_budget $clk_test_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_test_inputs
set_output_delay {*}$clk_arrival -max $test_budget $clk_test_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_test_outputs

set ring_test_budget [expr {0.4 * $ring_clk_period}]
set_input_delay {*}$ring_arrival -max $ring_test_budget $ring_test_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_test_inputs
set_output_delay {*}$ring_arrival -max $ring_test_budget $ring_test_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_test_outputs
