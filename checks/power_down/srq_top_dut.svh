logic         rst_n;
logic         ring_rst_n;
logic [3:0]   req_valid;
wire  [3:0]   req_ready;
logic [7:0]   req_qpn [4];
wire  [3:0]   rsp_valid;
wire  [127:0] rsp_wqe [4];
wire  [2:0]   rsp_status [4];
wire          axi_arvalid;
logic         axi_arready;
wire  [4:0]   axi_arid;
wire  [47:0]  axi_araddr;
wire  [7:0]   axi_arlen;
wire  [3:0]   axi_arcache;
wire  [2:0]   axi_arprot;
logic         axi_rvalid;
wire          axi_rready;
logic [4:0]   axi_rid;
logic [255:0] axi_rdata;
logic [1:0]   axi_rresp;
logic         axi_rlast;
logic         db_valid;
wire          db_ready;
logic [5:0]   db_srq;
logic [15:0]  db_pi;
wire          ev_valid;
logic         ev_ready;
wire  [5:0]   ev_srq;
wire          ev_type;
logic         ring_in_valid;
logic [7:0]   ring_in_data;
wire          ring_out_valid;
wire  [7:0]   ring_out_data;
logic         pm_sleep_req;
wire          pm_sleep_ack;
logic         test_mode;
logic         scan_en;
logic [19:0]  scan_in;
wire  [19:0]  scan_out;

srq_top dut (
  .lane0_req_valid  (req_valid[0]),
  .lane0_req_ready  (req_ready[0]),
  .lane0_req_qpn    (req_qpn[0]),
  .lane0_rsp_valid  (rsp_valid[0]),
  .lane0_rsp_wqe    (rsp_wqe[0]),
  .lane0_rsp_status (rsp_status[0]),
  .lane1_req_valid  (req_valid[1]),
  .lane1_req_ready  (req_ready[1]),
  .lane1_req_qpn    (req_qpn[1]),
  .lane1_rsp_valid  (rsp_valid[1]),
  .lane1_rsp_wqe    (rsp_wqe[1]),
  .lane1_rsp_status (rsp_status[1]),
  .lane2_req_valid  (req_valid[2]),
  .lane2_req_ready  (req_ready[2]),
  .lane2_req_qpn    (req_qpn[2]),
  .lane2_rsp_valid  (rsp_valid[2]),
  .lane2_rsp_wqe    (rsp_wqe[2]),
  .lane2_rsp_status (rsp_status[2]),
  .lane3_req_valid  (req_valid[3]),
  .lane3_req_ready  (req_ready[3]),
  .lane3_req_qpn    (req_qpn[3]),
  .lane3_rsp_valid  (rsp_valid[3]),
  .lane3_rsp_wqe    (rsp_wqe[3]),
  .lane3_rsp_status (rsp_status[3]),
  .axi_arvalid      (axi_arvalid),
  .axi_arready      (axi_arready),
  .axi_arid         (axi_arid),
  .axi_araddr       (axi_araddr),
  .axi_arlen        (axi_arlen),
  .axi_arcache      (axi_arcache),
  .axi_arprot       (axi_arprot),
  .axi_rvalid       (axi_rvalid),
  .axi_rready       (axi_rready),
  .axi_rid          (axi_rid),
  .axi_rdata        (axi_rdata),
  .axi_rresp        (axi_rresp),
  .axi_rlast        (axi_rlast),
  .db_valid         (db_valid),
  .db_ready         (db_ready),
  .db_srq           (db_srq),
  .db_pi            (db_pi),
  .ev_valid         (ev_valid),
  .ev_ready         (ev_ready),
  .ev_srq           (ev_srq),
  .ev_type          (ev_type),
  .ring_in_valid    (ring_in_valid),
  .ring_in_data     (ring_in_data),
  .ring_out_valid   (ring_out_valid),
  .ring_out_data    (ring_out_data),
  .clk              (clk),
  .rst_n            (rst_n),
  .ring_clk         (ring_clk),
  .ring_rst_n       (ring_rst_n),
  .pm_sleep_req     (pm_sleep_req),
  .pm_sleep_ack     (pm_sleep_ack),
  .test_mode        (test_mode),
  .scan_en          (scan_en),
  .scan_in          (scan_in),
  .scan_out         (scan_out)
);

