set_output_delay {*}$clk_arrival -max [expr {0.4 * $clk_period}] [get_ports pm_sleep_ack]
set_output_delay {*}$clk_arrival -min 0 [get_ports pm_sleep_ack]

# rst_n and pm_sleep_req reach only synchronizers on clk, and ring_rst_n one on ring_clk. The bound
# of one core clock keeps the wire to the first stage short. Through the clear of its synchronizer,
# rst_n also closes the partition clamps and drops db_ready, and the same bound, less the output
# budget, makes them fall within the cycle in which it asserts.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n pm_sleep_req}]
# an asynchronous edge has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n pm_sleep_req}]

# Register accesses cross between ring_clk and clk by request and acknowledge through two-flop
# synchronizers, with the data held until acknowledged. The bound of one core clock lets the held
# data settle before the synchronized request is seen.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# same bound for the acknowledge and read data back to ring_clk
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so no hold relation holds between them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# same in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
