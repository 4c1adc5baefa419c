set_input_delay {*}$ring_arrival -max 2500 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 2500 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs
