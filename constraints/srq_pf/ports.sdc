# lanes
set lane_inputs [get_ports {lane*_req_valid lane*_req_qpn*}]
set lane_outputs [get_ports {lane*_req_ready lane*_rsp_valid lane*_rsp_wqe* lane*_rsp_status*}]

# axi read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arcache* axi_arprot* axi_rready}]

# index interface, map write bus and control
set grant_inputs [get_ports {ix_gnt_*}]
set top_register_inputs [get_ports {rst_n lane_enable ix_offer_* map_wr_* bist_start}]
set pin_register_outputs [get_ports {ix_req_* ix_accept_* ix_land_* bist_done bist_fail pf_idle}]

# test
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]

# every input comes from a top buffer, register or clamp, and every output drives a clamp
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $lane_inputs $axi_inputs $grant_inputs $top_register_inputs $test_inputs]
set_load 4 [concat $lane_outputs $axi_outputs $pin_register_outputs $test_outputs]
