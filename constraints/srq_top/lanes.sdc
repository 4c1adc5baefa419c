set_input_delay {*}$clk_arrival -max 500 $lane_inputs
set_input_delay {*}$clk_arrival -min 0 $lane_inputs
set_output_delay {*}$clk_arrival -max 500 $lane_outputs
set_output_delay {*}$clk_arrival -min 0 $lane_outputs
