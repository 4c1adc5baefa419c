module srq_top #(
  parameter int SRQ_COUNT = 48
) (
  input  logic           lane0_req_valid,
  output logic           lane0_req_ready,
  input  logic [7:0]     lane0_req_qpn,
  output logic           lane0_rsp_valid,
  output logic [127:0]   lane0_rsp_wqe,
  output logic [2:0]     lane0_rsp_status,

  input  logic           lane1_req_valid,
  output logic           lane1_req_ready,
  input  logic [7:0]     lane1_req_qpn,
  output logic           lane1_rsp_valid,
  output logic [127:0]   lane1_rsp_wqe,
  output logic [2:0]     lane1_rsp_status,

  input  logic           lane2_req_valid,
  output logic           lane2_req_ready,
  input  logic [7:0]     lane2_req_qpn,
  output logic           lane2_rsp_valid,
  output logic [127:0]   lane2_rsp_wqe,
  output logic [2:0]     lane2_rsp_status,

  input  logic           lane3_req_valid,
  output logic           lane3_req_ready,
  input  logic [7:0]     lane3_req_qpn,
  output logic           lane3_rsp_valid,
  output logic [127:0]   lane3_rsp_wqe,
  output logic [2:0]     lane3_rsp_status,

  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [4:0]     axi_arid,
  output logic [47:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  output logic [3:0]     axi_arcache,
  output logic [2:0]     axi_arprot,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [4:0]     axi_rid,
  input  logic [255:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,

  input  logic           db_valid,
  output logic           db_ready,
  input  logic [5:0]     db_srq,
  input  logic [15:0]    db_pi,
  output logic           ev_valid,
  input  logic           ev_ready,
  output logic [5:0]     ev_srq,
  output logic           ev_type,

  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,

  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,

  input  logic           pm_sleep_req,
  output logic           pm_sleep_ack,

  input  logic           test_mode,
  input  logic           scan_en,
  // only the partition's chains pass through the rtl; the flow stitches the rest
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]    scan_out
);

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // partition outputs before the clamps
  logic [3:0]   pf_lane_req_ready;
  logic [3:0]   pf_lane_rsp_valid;
  logic [127:0] pf_lane_rsp_wqe [4];
  logic [2:0]   pf_lane_rsp_status [4];
  logic         pf_axi_arvalid;
  logic [4:0]   pf_axi_arid;
  logic [47:0]  pf_axi_araddr;
  logic [7:0]   pf_axi_arlen;
  logic [3:0]   pf_axi_arcache;
  logic [2:0]   pf_axi_arprot;
  logic         pf_axi_rready;
  logic [3:0]   pf_ix_req_valid;
  logic [23:0]  pf_ix_req_srq;
  logic         pf_ix_accept_valid;
  logic [5:0]   pf_ix_accept_count;
  logic         pf_ix_land_valid;
  logic [5:0]   pf_ix_land_srq;
  logic [1:0]   pf_ix_land_count;
  logic         pf_ix_land_last;
  logic         pf_ix_land_error;
  logic         pf_bist_done;
  logic         pf_bist_fail;
  logic         pf_idle;
  logic [7:0]   pf_scan_out;

  // clamped partition outputs
  logic [3:0]   ix_req_valid;
  logic [23:0]  ix_req_srq;
  logic         ix_accept_valid;
  logic [5:0]   ix_accept_count;
  logic         ix_land_valid;
  logic [5:0]   ix_land_srq;
  logic [1:0]   ix_land_count;
  logic         ix_land_last;
  logic         ix_land_error;
  logic         pf_bist_done_open;
  logic         pf_bist_fail_open;
  logic         pf_idle_open;
  logic [7:0]   pf_scan_out_open;

  // index interface into the partition
  logic [3:0]   ix_gnt_valid;
  logic [11:0]  ix_gnt_status;
  logic [19:0]  ix_gnt_slot;
  logic         ix_offer_valid;
  logic [5:0]   ix_offer_srq;
  logic [15:0]  ix_offer_index;
  logic [5:0]   ix_offer_count;
  logic [63:0]  ix_offer_context;
  logic         map_wr_valid;
  logic [7:0]   map_wr_qpn;
  logic [15:0]  map_wr_entry;

  // power control
  logic         clamp_open;
  logic         pf_clock_enable;
  logic         pf_clk;
  logic         pf_rst_n;
  logic         awake;
  logic         lane_enable;
  logic         pf_lane_enable;
  logic         refill_enable;
  logic         refill_idle;
  logic         offset_reset;
  logic         bist_request;
  logic         bist_allowed;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         ao_bist_done;
  logic         ao_bist_fail;
  logic         map_hold;
  logic         map_live;
  logic         copy_request;
  logic [5:0]   copy_word;
  logic         copy_grant;
  logic         copy_map_valid;
  logic [7:0]   copy_map_qpn;
  logic [15:0]  copy_map_entry;

  // context ram users
  logic         bist_ce;
  logic         bist_we;
  logic [6:0]   bist_address;
  logic [63:0]  bist_wdata;
  logic         context_request;
  logic [5:0]   context_srq;
  logic         context_grant;
  logic [63:0]  context_data;
  logic         ring_context_valid;
  logic         ring_context_write;
  logic [6:0]   ring_context_address;
  logic [3:0]   ring_context_mask;
  logic [63:0]  ring_context_wdata;
  logic         ring_context_done;

  // register access
  logic         access_valid;
  logic         access_request;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic [1:0]   access_status;
  logic         reg_valid;
  logic         reg_write;
  logic [5:0]   reg_srq;
  logic [1:0]   reg_select;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic         reg_error;
  logic [31:0]  reg_rdata;

  // events
  logic [SRQ_COUNT-1:0] limit_event;
  logic                 error_event;
  logic [5:0]           error_srq;

  // switched partition
  clock_gate u_pf_clock_gate (
    .clk         (clk),
    .enable      (pf_clock_enable),
    .test_enable (scan_en),
    .clk_gated   (pf_clk)
  );

  srq_pf u_pf (
    .clk              (pf_clk),
    .rst_n            (pf_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (pf_scan_out),
    .lane_enable      (pf_lane_enable),
    .ix_req_valid     (pf_ix_req_valid),
    .ix_req_srq       (pf_ix_req_srq),
    .ix_gnt_valid     (ix_gnt_valid),
    .ix_gnt_status    (ix_gnt_status),
    .ix_gnt_slot      (ix_gnt_slot),
    .ix_offer_valid   (ix_offer_valid),
    .ix_offer_srq     (ix_offer_srq),
    .ix_offer_index   (ix_offer_index),
    .ix_offer_count   (ix_offer_count),
    .ix_offer_context (ix_offer_context),
    .ix_accept_valid  (pf_ix_accept_valid),
    .ix_accept_count  (pf_ix_accept_count),
    .ix_land_valid    (pf_ix_land_valid),
    .ix_land_srq      (pf_ix_land_srq),
    .ix_land_count    (pf_ix_land_count),
    .ix_land_last     (pf_ix_land_last),
    .ix_land_error    (pf_ix_land_error),
    .map_wr_valid     (map_wr_valid),
    .map_wr_qpn       (map_wr_qpn),
    .map_wr_entry     (map_wr_entry),
    .bist_start       (bist_start),
    .bist_done        (pf_bist_done),
    .bist_fail        (pf_bist_fail),
    .pf_idle          (pf_idle),
    .lane0_req_valid  (lane0_req_valid),
    .lane0_req_ready  (pf_lane_req_ready[0]),
    .lane0_req_qpn    (lane0_req_qpn),
    .lane0_rsp_valid  (pf_lane_rsp_valid[0]),
    .lane0_rsp_wqe    (pf_lane_rsp_wqe[0]),
    .lane0_rsp_status (pf_lane_rsp_status[0]),
    .lane1_req_valid  (lane1_req_valid),
    .lane1_req_ready  (pf_lane_req_ready[1]),
    .lane1_req_qpn    (lane1_req_qpn),
    .lane1_rsp_valid  (pf_lane_rsp_valid[1]),
    .lane1_rsp_wqe    (pf_lane_rsp_wqe[1]),
    .lane1_rsp_status (pf_lane_rsp_status[1]),
    .lane2_req_valid  (lane2_req_valid),
    .lane2_req_ready  (pf_lane_req_ready[2]),
    .lane2_req_qpn    (lane2_req_qpn),
    .lane2_rsp_valid  (pf_lane_rsp_valid[2]),
    .lane2_rsp_wqe    (pf_lane_rsp_wqe[2]),
    .lane2_rsp_status (pf_lane_rsp_status[2]),
    .lane3_req_valid  (lane3_req_valid),
    .lane3_req_ready  (pf_lane_req_ready[3]),
    .lane3_req_qpn    (lane3_req_qpn),
    .lane3_rsp_valid  (pf_lane_rsp_valid[3]),
    .lane3_rsp_wqe    (pf_lane_rsp_wqe[3]),
    .lane3_rsp_status (pf_lane_rsp_status[3]),
    .axi_arvalid      (pf_axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (pf_axi_arid),
    .axi_araddr       (pf_axi_araddr),
    .axi_arlen        (pf_axi_arlen),
    .axi_arcache      (pf_axi_arcache),
    .axi_arprot       (pf_axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (pf_axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  pf_clamp u_clamp (
    .open                (clamp_open),
    .pf_lane0_req_ready  (pf_lane_req_ready[0]),
    .lane0_req_ready     (lane0_req_ready),
    .pf_lane0_rsp_valid  (pf_lane_rsp_valid[0]),
    .lane0_rsp_valid     (lane0_rsp_valid),
    .pf_lane0_rsp_wqe    (pf_lane_rsp_wqe[0]),
    .lane0_rsp_wqe       (lane0_rsp_wqe),
    .pf_lane0_rsp_status (pf_lane_rsp_status[0]),
    .lane0_rsp_status    (lane0_rsp_status),
    .pf_lane1_req_ready  (pf_lane_req_ready[1]),
    .lane1_req_ready     (lane1_req_ready),
    .pf_lane1_rsp_valid  (pf_lane_rsp_valid[1]),
    .lane1_rsp_valid     (lane1_rsp_valid),
    .pf_lane1_rsp_wqe    (pf_lane_rsp_wqe[1]),
    .lane1_rsp_wqe       (lane1_rsp_wqe),
    .pf_lane1_rsp_status (pf_lane_rsp_status[1]),
    .lane1_rsp_status    (lane1_rsp_status),
    .pf_lane2_req_ready  (pf_lane_req_ready[2]),
    .lane2_req_ready     (lane2_req_ready),
    .pf_lane2_rsp_valid  (pf_lane_rsp_valid[2]),
    .lane2_rsp_valid     (lane2_rsp_valid),
    .pf_lane2_rsp_wqe    (pf_lane_rsp_wqe[2]),
    .lane2_rsp_wqe       (lane2_rsp_wqe),
    .pf_lane2_rsp_status (pf_lane_rsp_status[2]),
    .lane2_rsp_status    (lane2_rsp_status),
    .pf_lane3_req_ready  (pf_lane_req_ready[3]),
    .lane3_req_ready     (lane3_req_ready),
    .pf_lane3_rsp_valid  (pf_lane_rsp_valid[3]),
    .lane3_rsp_valid     (lane3_rsp_valid),
    .pf_lane3_rsp_wqe    (pf_lane_rsp_wqe[3]),
    .lane3_rsp_wqe       (lane3_rsp_wqe),
    .pf_lane3_rsp_status (pf_lane_rsp_status[3]),
    .lane3_rsp_status    (lane3_rsp_status),
    .pf_axi_arvalid      (pf_axi_arvalid),
    .axi_arvalid         (axi_arvalid),
    .pf_axi_arid         (pf_axi_arid),
    .axi_arid            (axi_arid),
    .pf_axi_araddr       (pf_axi_araddr),
    .axi_araddr          (axi_araddr),
    .pf_axi_arlen        (pf_axi_arlen),
    .axi_arlen           (axi_arlen),
    .pf_axi_arcache      (pf_axi_arcache),
    .axi_arcache         (axi_arcache),
    .pf_axi_arprot       (pf_axi_arprot),
    .axi_arprot          (axi_arprot),
    .pf_axi_rready       (pf_axi_rready),
    .axi_rready          (axi_rready),
    .pf_ix_req_valid     (pf_ix_req_valid),
    .ix_req_valid        (ix_req_valid),
    .pf_ix_req_srq       (pf_ix_req_srq),
    .ix_req_srq          (ix_req_srq),
    .pf_ix_accept_valid  (pf_ix_accept_valid),
    .ix_accept_valid     (ix_accept_valid),
    .pf_ix_accept_count  (pf_ix_accept_count),
    .ix_accept_count     (ix_accept_count),
    .pf_ix_land_valid    (pf_ix_land_valid),
    .ix_land_valid       (ix_land_valid),
    .pf_ix_land_srq      (pf_ix_land_srq),
    .ix_land_srq         (ix_land_srq),
    .pf_ix_land_count    (pf_ix_land_count),
    .ix_land_count       (ix_land_count),
    .pf_ix_land_last     (pf_ix_land_last),
    .ix_land_last        (ix_land_last),
    .pf_ix_land_error    (pf_ix_land_error),
    .ix_land_error       (ix_land_error),
    .pf_bist_done        (pf_bist_done),
    .bist_done           (pf_bist_done_open),
    .pf_bist_fail        (pf_bist_fail),
    .bist_fail           (pf_bist_fail_open),
    .pf_idle             (pf_idle),
    .idle                (pf_idle_open),
    .pf_scan_out         (pf_scan_out),
    .scan_out            (pf_scan_out_open)
  );

  // the partition's chains end on registers without reset, so their outputs stay low outside test mode
  assign scan_out = {12'd0, pf_scan_out_open & {8{test_mode}}};

  power_ctrl u_power (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .pm_sleep_req    (pm_sleep_req),
    .pm_sleep_ack    (pm_sleep_ack),
    .clamp_open      (clamp_open),
    .pf_clock_enable (pf_clock_enable),
    .pf_rst_n        (pf_rst_n),
    .awake           (awake),
    .lane_enable     (lane_enable),
    .pf_lane_enable  (pf_lane_enable),
    .refill_enable   (refill_enable),
    .pf_idle         (pf_idle_open),
    .refill_idle     (refill_idle),
    .offset_reset    (offset_reset),
    .bist_request    (bist_request),
    .bist_allowed    (bist_allowed),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .pf_bist_done    (pf_bist_done_open),
    .pf_bist_fail    (pf_bist_fail_open),
    .ao_bist_done    (ao_bist_done),
    .ao_bist_fail    (ao_bist_fail),
    .map_hold        (map_hold),
    .map_live        (map_live),
    .copy_request    (copy_request),
    .copy_word       (copy_word),
    .copy_grant      (copy_grant),
    .copy_data       (context_data),
    .copy_map_valid  (copy_map_valid),
    .copy_map_qpn    (copy_map_qpn),
    .copy_map_entry  (copy_map_entry)
  );

  index_file #(
    .SRQ_COUNT (SRQ_COUNT)
  ) u_index (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ix_req_valid     (ix_req_valid),
    .ix_req_srq       (ix_req_srq),
    .ix_gnt_valid     (ix_gnt_valid),
    .ix_gnt_status    (ix_gnt_status),
    .ix_gnt_slot      (ix_gnt_slot),
    .db_valid         (db_valid),
    .db_ready         (db_ready),
    .db_srq           (db_srq),
    .db_pi            (db_pi),
    .refill_enable    (refill_enable),
    .offset_reset     (offset_reset),
    .refill_idle      (refill_idle),
    .context_request  (context_request),
    .context_srq      (context_srq),
    .context_grant    (context_grant),
    .context_data     (context_data),
    .ix_offer_valid   (ix_offer_valid),
    .ix_offer_srq     (ix_offer_srq),
    .ix_offer_index   (ix_offer_index),
    .ix_offer_count   (ix_offer_count),
    .ix_offer_context (ix_offer_context),
    .ix_accept_valid  (ix_accept_valid),
    .ix_accept_count  (ix_accept_count),
    .ix_land_valid    (ix_land_valid),
    .ix_land_srq      (ix_land_srq),
    .ix_land_count    (ix_land_count),
    .ix_land_last     (ix_land_last),
    .ix_land_error    (ix_land_error),
    .limit_event      (limit_event),
    .error_event      (error_event),
    .error_srq        (error_srq),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_srq          (reg_srq),
    .reg_select       (reg_select),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata)
  );

  event_queue #(
    .SRQ_COUNT (SRQ_COUNT)
  ) u_events (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .limit_event (limit_event),
    .error_event (error_event),
    .error_srq   (error_srq),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_srq      (ev_srq),
    .ev_type     (ev_type)
  );

  context_store u_context (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_active    (bist_busy),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_address   (bist_address),
    .bist_wdata     (bist_wdata),
    .copy_request   (copy_request),
    .copy_word      (copy_word),
    .copy_grant     (copy_grant),
    .copy_map_valid (copy_map_valid),
    .copy_map_qpn   (copy_map_qpn),
    .copy_map_entry (copy_map_entry),
    .ring_valid     (ring_context_valid),
    .ring_write     (ring_context_write),
    .ring_address   (ring_context_address),
    .ring_mask      (ring_context_mask),
    .ring_wdata     (ring_context_wdata),
    .ring_done      (ring_context_done),
    .map_hold       (map_hold),
    .map_live       (map_live),
    .pick_request   (context_request),
    .pick_srq       (context_srq),
    .pick_grant     (context_grant),
    .read_data      (context_data),
    .map_wr_valid   (map_wr_valid),
    .map_wr_qpn     (map_wr_qpn),
    .map_wr_entry   (map_wr_entry)
  );

  ao_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .ram_ce      (bist_ce),
    .ram_we      (bist_we),
    .ram_address (bist_address),
    .ram_wdata   (bist_wdata),
    .ram_rdata   (context_data),
    .done        (ao_bist_done),
    .fail        (ao_bist_fail)
  );

  config_regs #(
    .SRQ_COUNT (SRQ_COUNT)
  ) u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_valid    (access_valid),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_status   (access_status),
    .lane_enable     (lane_enable),
    .bist_request    (bist_request),
    .bist_allowed    (bist_allowed),
    .awake           (awake),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_srq         (reg_srq),
    .reg_select      (reg_select),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .context_valid   (ring_context_valid),
    .context_write   (ring_context_write),
    .context_address (ring_context_address),
    .context_mask    (ring_context_mask),
    .context_wdata   (ring_context_wdata),
    .context_done    (ring_context_done),
    .context_rdata   (context_data)
  );

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access_valid   (access_valid),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_status  (access_status)
  );

endmodule
