# lanes
set lane_inputs [get_ports {lane*_req_valid lane*_req_qpn*}]
set lane_outputs [get_ports {lane*_req_ready lane*_rsp_valid lane*_rsp_wqe* lane*_rsp_status*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
set_load 4 $lane_outputs

# axi read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arcache* axi_arprot* axi_rready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_load 8 $axi_outputs

# doorbells and events
set south_inputs [get_ports {db_valid db_srq* db_pi* ev_ready}]
set south_outputs [get_ports {db_ready ev_valid ev_srq* ev_type}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $south_inputs
set_load 4 $south_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_load 4 $ring_outputs

# resets and power manager
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n pm_sleep_req}]
set_load 4 [get_ports pm_sleep_ack]

# test, chains 0 to 18 on clk and chain 19 on ring_clk
set clk_test_inputs [get_ports {test_mode scan_en scan_in[0:18]}]
set clk_test_outputs [get_ports {scan_out[0:18]}]
set ring_test_inputs [get_ports {scan_in[19]}]
set ring_test_outputs [get_ports {scan_out[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $clk_test_inputs $ring_test_inputs]
set_load 4 [concat $clk_test_outputs $ring_test_outputs]
