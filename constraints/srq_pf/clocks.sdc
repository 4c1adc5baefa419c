set_units -time ps -capacitance fF

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
