module pf_clamp (
  input  logic          open,

  input  logic          pf_lane0_req_ready,
  output logic          lane0_req_ready,
  input  logic          pf_lane0_rsp_valid,
  output logic          lane0_rsp_valid,
  input  logic [127:0]  pf_lane0_rsp_wqe,
  output logic [127:0]  lane0_rsp_wqe,
  input  logic [2:0]    pf_lane0_rsp_status,
  output logic [2:0]    lane0_rsp_status,
  input  logic          pf_lane1_req_ready,
  output logic          lane1_req_ready,
  input  logic          pf_lane1_rsp_valid,
  output logic          lane1_rsp_valid,
  input  logic [127:0]  pf_lane1_rsp_wqe,
  output logic [127:0]  lane1_rsp_wqe,
  input  logic [2:0]    pf_lane1_rsp_status,
  output logic [2:0]    lane1_rsp_status,
  input  logic          pf_lane2_req_ready,
  output logic          lane2_req_ready,
  input  logic          pf_lane2_rsp_valid,
  output logic          lane2_rsp_valid,
  input  logic [127:0]  pf_lane2_rsp_wqe,
  output logic [127:0]  lane2_rsp_wqe,
  input  logic [2:0]    pf_lane2_rsp_status,
  output logic [2:0]    lane2_rsp_status,
  input  logic          pf_lane3_req_ready,
  output logic          lane3_req_ready,
  input  logic          pf_lane3_rsp_valid,
  output logic          lane3_rsp_valid,
  input  logic [127:0]  pf_lane3_rsp_wqe,
  output logic [127:0]  lane3_rsp_wqe,
  input  logic [2:0]    pf_lane3_rsp_status,
  output logic [2:0]    lane3_rsp_status,
  input  logic          pf_axi_arvalid,
  output logic          axi_arvalid,
  input  logic [4:0]    pf_axi_arid,
  output logic [4:0]    axi_arid,
  input  logic [47:0]   pf_axi_araddr,
  output logic [47:0]   axi_araddr,
  input  logic [7:0]    pf_axi_arlen,
  output logic [7:0]    axi_arlen,
  input  logic [3:0]    pf_axi_arcache,
  output logic [3:0]    axi_arcache,
  input  logic [2:0]    pf_axi_arprot,
  output logic [2:0]    axi_arprot,
  input  logic          pf_axi_rready,
  output logic          axi_rready,
  input  logic [3:0]    pf_ix_req_valid,
  output logic [3:0]    ix_req_valid,
  input  logic [23:0]   pf_ix_req_srq,
  output logic [23:0]   ix_req_srq,
  input  logic          pf_ix_accept_valid,
  output logic          ix_accept_valid,
  input  logic [5:0]    pf_ix_accept_count,
  output logic [5:0]    ix_accept_count,
  input  logic          pf_ix_land_valid,
  output logic          ix_land_valid,
  input  logic [5:0]    pf_ix_land_srq,
  output logic [5:0]    ix_land_srq,
  input  logic [1:0]    pf_ix_land_count,
  output logic [1:0]    ix_land_count,
  input  logic          pf_ix_land_last,
  output logic          ix_land_last,
  input  logic          pf_ix_land_error,
  output logic          ix_land_error,
  input  logic          pf_bist_done,
  output logic          bist_done,
  input  logic          pf_bist_fail,
  output logic          bist_fail,
  input  logic          pf_idle,
  output logic          idle,
  input  logic [7:0]    pf_scan_out,
  output logic [7:0]    scan_out
);

  // every output of the switched domain reads 0 while the domain sleeps
  assign lane0_req_ready = pf_lane0_req_ready & open;
  assign lane0_rsp_valid = pf_lane0_rsp_valid & open;
  assign lane0_rsp_wqe = pf_lane0_rsp_wqe & {128{open}};
  assign lane0_rsp_status = pf_lane0_rsp_status & {3{open}};
  assign lane1_req_ready = pf_lane1_req_ready & open;
  assign lane1_rsp_valid = pf_lane1_rsp_valid & open;
  assign lane1_rsp_wqe = pf_lane1_rsp_wqe & {128{open}};
  assign lane1_rsp_status = pf_lane1_rsp_status & {3{open}};
  assign lane2_req_ready = pf_lane2_req_ready & open;
  assign lane2_rsp_valid = pf_lane2_rsp_valid & open;
  assign lane2_rsp_wqe = pf_lane2_rsp_wqe & {128{open}};
  assign lane2_rsp_status = pf_lane2_rsp_status & {3{open}};
  assign lane3_req_ready = pf_lane3_req_ready & open;
  assign lane3_rsp_valid = pf_lane3_rsp_valid & open;
  assign lane3_rsp_wqe = pf_lane3_rsp_wqe & {128{open}};
  assign lane3_rsp_status = pf_lane3_rsp_status & {3{open}};
  assign axi_arvalid = pf_axi_arvalid & open;
  assign axi_arid = pf_axi_arid & {5{open}};
  assign axi_araddr = pf_axi_araddr & {48{open}};
  assign axi_arlen = pf_axi_arlen & {8{open}};
  assign axi_arcache = pf_axi_arcache & {4{open}};
  assign axi_arprot = pf_axi_arprot & {3{open}};
  assign axi_rready = pf_axi_rready & open;
  assign ix_req_valid = pf_ix_req_valid & {4{open}};
  assign ix_req_srq = pf_ix_req_srq & {24{open}};
  assign ix_accept_valid = pf_ix_accept_valid & open;
  assign ix_accept_count = pf_ix_accept_count & {6{open}};
  assign ix_land_valid = pf_ix_land_valid & open;
  assign ix_land_srq = pf_ix_land_srq & {6{open}};
  assign ix_land_count = pf_ix_land_count & {2{open}};
  assign ix_land_last = pf_ix_land_last & open;
  assign ix_land_error = pf_ix_land_error & open;
  assign bist_done = pf_bist_done & open;
  assign bist_fail = pf_bist_fail & open;
  assign idle = pf_idle & open;
  assign scan_out = pf_scan_out & {8{open}};

endmodule
