`timescale 1ns/1ps

module srq_tb;
  import srq_ref_model::*;

  typedef struct packed {
    int qpn;
    int exp_status;
    int exp_abs;
  } lane_item_t;

  typedef struct packed {
    int srq;
    int pi;
  } doorbell_t;

  // clocks and resets
  real period_ns;
  real ring_period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // lanes
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [7:0] req_qpn [LANES];
  logic [3:0] rsp_valid;
  logic [127:0] rsp_wqe_port [LANES];
  logic [2:0] rsp_status_port [LANES];

  // axi read
  logic axi_arvalid;
  logic axi_arready;
  logic [4:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [4:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // doorbells and events
  logic db_valid;
  logic db_ready;
  logic [5:0] db_srq;
  logic [15:0] db_pi;
  logic ev_valid;
  logic ev_ready;
  logic [5:0] ev_srq;
  logic ev_type;

  // ring, power manager and test
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic pm_sleep_req;
  logic pm_sleep_ack;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  srq_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .lane0_req_valid   (req_valid[0]),
    .lane0_req_ready   (req_ready[0]),
    .lane0_req_qpn     (req_qpn[0]),
    .lane0_rsp_valid   (rsp_valid[0]),
    .lane0_rsp_wqe     (rsp_wqe_port[0]),
    .lane0_rsp_status  (rsp_status_port[0]),
    .lane1_req_valid   (req_valid[1]),
    .lane1_req_ready   (req_ready[1]),
    .lane1_req_qpn     (req_qpn[1]),
    .lane1_rsp_valid   (rsp_valid[1]),
    .lane1_rsp_wqe     (rsp_wqe_port[1]),
    .lane1_rsp_status  (rsp_status_port[1]),
    .lane2_req_valid   (req_valid[2]),
    .lane2_req_ready   (req_ready[2]),
    .lane2_req_qpn     (req_qpn[2]),
    .lane2_rsp_valid   (rsp_valid[2]),
    .lane2_rsp_wqe     (rsp_wqe_port[2]),
    .lane2_rsp_status  (rsp_status_port[2]),
    .lane3_req_valid   (req_valid[3]),
    .lane3_req_ready   (req_ready[3]),
    .lane3_req_qpn     (req_qpn[3]),
    .lane3_rsp_valid   (rsp_valid[3]),
    .lane3_rsp_wqe     (rsp_wqe_port[3]),
    .lane3_rsp_status  (rsp_status_port[3]),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .db_valid          (db_valid),
    .db_ready          (db_ready),
    .db_srq            (db_srq),
    .db_pi             (db_pi),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_srq            (ev_srq),
    .ev_type           (ev_type),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .pm_sleep_req      (pm_sleep_req),
    .pm_sleep_ack      (pm_sleep_ack),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  srq_host_mem host (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // bench state
  string test_name;
  int watchdog_cycles;
  lane_item_t lane_queue [LANES][$];
  lane_item_t lane_request [LANES];
  bit lane_present [LANES];
  bit lanes_through_reset;
  int lane_qps [LANES][$];
  bit traffic_on;
  int lane_idle_pct;
  doorbell_t doorbell_queue [$];
  bit db_stream_on;
  int db_srqs [$];
  int db_rate;
  int db_inc_max;
  int db_cap;
  int db_last_accept;
  int ev_ready_mode;
  bit ev_waiting;
  bit order_on;
  bit order_pending [SRQS];
  int order_last;
  logic [6:0] ev_held;
  int rst_low;
  int rst_high;
  int ring_rst_low;
  int ring_rst_recent;
  bit clamp_expect;
  int qp_of [SRQS];

  // ring master
  int ring_timeout;
  logic [63:0] ring_rx_q [$];
  logic [63:0] ring_rx_frame;
  int ring_rx_count;
  bit ring_rx_gap;

  // measurement
  bit share_on;
  int share_count [LANES];
  bit measure_on;
  int measure_ok;
  int measure_first;
  int measure_last;
  int lane_acc_first [LANES];
  int lane_acc_last [LANES];
  int lane_acc_count [LANES];
  int lane_take_edge [LANES];
  int lane_first_take [LANES];
  bit contend_on;
  int contend_latency [LANES][$];
  int contend_accept [LANES][$];

  initial begin
    period_ns = 1.25;
    ring_period_ns = 5.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    req_valid = '0;
    for (int k = 0; k < LANES; k++) begin
      req_qpn[k] = '0;
      lane_queue[k].delete();
      lane_qps[k].delete();
      lane_present[k] = 0;
      lane_request[k] = '0;
      lane_acc_first[k] = -1;
      lane_acc_last[k] = -1;
      lane_acc_count[k] = 0;
      lane_take_edge[k] = -1;
      lane_first_take[k] = -1;
    end
    db_valid = 0;
    db_srq = '0;
    db_pi = '0;
    ev_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    pm_sleep_req = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    watchdog_cycles = 200000;
    traffic_on = 0;
    lanes_through_reset = 0;
    lane_idle_pct = 0;
    doorbell_queue.delete();
    db_stream_on = 0;
    db_srqs.delete();
    db_rate = 30;
    db_inc_max = 4;
    db_cap = 64;
    db_last_accept = -1;
    ev_ready_mode = 1;
    ev_waiting = 0;
    order_on = 0;
    order_last = -1;
    for (int s = 0; s < SRQS; s++)
      order_pending[s] = 0;
    ev_held = '0;
    rst_low = 0;
    rst_high = 0;
    ring_rst_low = 0;
    ring_rst_recent = 0;
    clamp_expect = 0;
    ring_timeout = 3000;
    ring_rx_q.delete();
    ring_rx_frame = '0;
    ring_rx_count = 0;
    ring_rx_gap = 0;
    share_on = 0;
    contend_on = 0;
    measure_on = 0;
    measure_ok = 0;
    measure_first = -1;
    measure_last = -1;
    for (int s = 0; s < SRQS; s++)
      qp_of[s] = s;
    model_init();
    trace_srq = -1;
    void'($value$plusargs("trace=%d", trace_srq));
  end

  // the clock starts after the period is read, since variables start random in gate-level runs
  initial begin
    clk = 0;
    #0.01;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    now <= now + 1;

  // a stopped clock would keep the cycle watchdog from firing
  initial begin
    #300000;
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // lane, doorbell and event stimulus at the falling edge

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!lane_present[k] && (rst_n || lanes_through_reset)) begin
        if (lane_queue[k].size() > 0) begin
          lane_request[k] = lane_queue[k].pop_front();
          lane_present[k] = 1;
        end else if (traffic_on && lane_qps[k].size() > 0 && rnd(100) >= lane_idle_pct) begin
          lane_request[k].qpn = lane_qps[k][rnd(lane_qps[k].size())];
          lane_request[k].exp_status = -1;
          lane_request[k].exp_abs = -1;
          lane_present[k] = 1;
        end
      end
      req_valid[k] = lane_present[k];
      req_qpn[k] = lane_present[k] ? 8'(lane_request[k].qpn) : 8'd0;
    end
    db_valid = doorbell_queue.size() > 0;
    db_srq = doorbell_queue.size() > 0 ? 6'(doorbell_queue[0].srq) : 6'd0;
    db_pi = doorbell_queue.size() > 0 ? 16'(doorbell_queue[0].pi) : 16'd0;
    case (ev_ready_mode)
      0: ev_ready = 0;
      1: ev_ready = 1;
      default: ev_ready = rnd(100) < 50;
    endcase
  end

  // monitors at the rising edge

  task automatic check_quiet_outputs(string why);
    for (int k = 0; k < LANES; k++)
      if (req_ready[k] || rsp_valid[k] || rsp_wqe_port[k] != '0 || rsp_status_port[k] != '0)
        fail($sformatf("lane %0d outputs not clamped to 0 (%s)", k, why));
    if (axi_arvalid || axi_rready || axi_arid != '0 || axi_araddr != '0 || axi_arlen != '0 ||
        axi_arcache != '0 || axi_arprot != '0)
      fail($sformatf("AXI outputs not clamped to 0 (%s)", why));
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low++;
      rst_high = 0;
      if (rst_low == 1 && checks_on)
        reset_seen();
    end else begin
      rst_low = 0;
      rst_high++;
    end

    if (checks_on) begin
      // reset
      if (rst_low >= 2) begin
        if (db_ready)
          fail("db_ready high in reset");
        if (ev_valid)
          fail("ev_valid high in reset");
        if (!test_mode)
          check_quiet_outputs("rst_n asserted");
      end
      if (rst_high >= 4 && !db_ready)
        fail("db_ready low in operation");

      // test_mode holds the clamps open
      if (rst_high > 0 && rst_high < 16 && !test_mode)
        check_quiet_outputs("partition held in reset after rst_n");
      if ((clamp_expect || pm_sleep_ack) && !test_mode)
        check_quiet_outputs("partition asleep");
      if (m_lane_state == 0 && rst_low != 1)
        for (int k = 0; k < LANES; k++)
          if (req_ready[k])
            fail($sformatf("lane %0d ready while LANE_ENABLE is 0", k));

      if (rst_n) begin
        // responses, then new requests
        for (int k = 0; k < LANES; k++) begin
          rsp_has[k] = rsp_valid[k];
          rsp_status[k] = int'(rsp_status_port[k]);
          rsp_wqe[k] = rsp_wqe_port[k];
          if (measure_on && rsp_valid[k] && rsp_status_port[k] == 3'(ST_OK)) begin
            measure_ok++;
            if (measure_first < 0)
              measure_first = now;
            measure_last = now;
          end
        end
        response_edge();
        if (contend_on)
          for (int k = 0; k < LANES; k++)
            if (rsp_valid[k])
              contend_latency[k].push_back(last_latency[k]);
        if (share_on)
          for (int k = 0; k < LANES; k++)
            if (rsp_valid[k] && rsp_status_port[k] == 3'(ST_OK))
              share_count[k]++;
        for (int k = 0; k < LANES; k++)
          if (req_valid[k] && req_ready[k]) begin
            request_taken(k, lane_request[k].qpn, lane_request[k].exp_status, lane_request[k].exp_abs);
            lane_present[k] = 0;
            lane_take_edge[k] = now;
            if (lane_first_take[k] < 0)
              lane_first_take[k] = now;
            if (contend_on)
              contend_accept[k].push_back(now);
            if (measure_on) begin
              if (lane_acc_first[k] < 0)
                lane_acc_first[k] = now;
              lane_acc_last[k] = now;
              lane_acc_count[k]++;
            end
          end

        // doorbells
        if (db_valid && db_ready && doorbell_queue.size() > 0) begin
          doorbell_t d;
          d = doorbell_queue.pop_front();
          if (d.srq == trace_srq)
            $display("trace cycle %0d: doorbell SRQ %0d PI %0d", now, d.srq, d.pi);
          doorbell_taken(d.srq, d.pi);
          db_last_accept = now;
        end

        // events
        if (ev_waiting && !(ev_valid && {ev_srq, ev_type} == ev_held))
          fail("event withdrawn or changed before ev_ready");
        if (ev_valid && ev_ready) begin
          if (order_on)
            order_check(int'(ev_srq), int'(ev_type));
          event_taken(int'(ev_srq), int'(ev_type));
          ev_waiting = 0;
        end else if (ev_valid) begin
          ev_waiting = 1;
          ev_held = {ev_srq, ev_type};
        end else begin
          ev_waiting = 0;
        end
      end else begin
        ev_waiting = 0;
      end
    end

    if (errors > 30) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
    if (now > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, now));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // limit events alone leave in rising SRQ order, from the SRQ after the last one taken
  function automatic void order_check(int s, int kind);
    int want;
    if (kind != EV_LIMIT || !order_pending[s]) begin
      fail($sformatf("%s event of SRQ %0d taken, no such event is pending", kind == EV_LIMIT ? "limit" : "error", s));
      return;
    end
    want = -1;
    if (order_last >= 0)
      for (int i = 1; i <= SRQS && want < 0; i++)
        if (order_pending[(order_last + i) % SRQS])
          want = (order_last + i) % SRQS;
    if (want >= 0 && s != want)
      fail($sformatf("limit event of SRQ %0d taken after SRQ %0d, round-robin order gives SRQ %0d", s, order_last, want));
    order_pending[s] = 0;
    order_last = s;
  endfunction

  // rst_n: every SRQ, event and request is gone
  function automatic void reset_seen();
    model_reset();
    for (int k = 0; k < LANES; k++) begin
      lane_present[k] = 0;
      lane_queue[k].delete();
    end
    doorbell_queue.delete();
    ev_waiting = 0;
  endfunction

  // ring frames coming back
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rst_low++;
      ring_rst_recent = 0;
      ring_rx_count = 0;
      ring_rx_gap = 0;
    end else begin
      ring_rst_low = 0;
      if (ring_rst_recent < 100)
        ring_rst_recent++;
    end
    if (checks_on) begin
      if (ring_rst_low >= 2 && ring_out_valid)
        fail("ring_out_valid high in ring reset");
      if (ring_rst_n) begin
        if (ring_out_valid) begin
          if (ring_rx_gap)
            fail("ring frames sent without an idle cycle between them");
          ring_rx_gap = 0;
          ring_rx_frame = {ring_rx_frame[55:0], ring_out_data};
          ring_rx_count++;
          if (ring_rx_count == 8) begin
            ring_rx_q.push_back(ring_rx_frame);
            ring_rx_count = 0;
            ring_rx_gap = 1;
          end
        end else begin
          if (ring_rx_count != 0 && ring_rst_recent > 3)
            fail($sformatf("ring frame of %0d bytes", ring_rx_count));
          ring_rx_count = 0;
          ring_rx_gap = 0;
        end
      end
    end
  end

  // ring master

  // one process drives the ring, so the frame code exists once
  typedef struct packed {
    logic [63:0] frame;
    int timeout;
    int exp_status;
    int ticket;
  } ring_request_t;

  ring_request_t ring_requests [$];
  logic [63:0] ring_results [int];
  bit ring_returned [int];
  int ring_tickets;
  int ring_done;
  bit ring_active;

  initial begin
    ring_tickets = 0;
    ring_done = 0;
    ring_active = 0;
    forever begin
      ring_request_t request;
      logic [63:0] back;
      bit got;
      while (ring_requests.size() == 0)
        @(posedge ring_clk);
      request = ring_requests.pop_front();
      ring_active = 1;
      ring_rx_q.delete();
      @(negedge ring_clk);
      for (int b = 7; b >= 0; b--) begin
        ring_in_valid = 1;
        ring_in_data = request.frame[8 * b +: 8];
        @(negedge ring_clk);
      end
      ring_in_valid = 0;
      ring_in_data = '0;
      got = 0;
      back = '0;
      for (int t = 0; t < request.timeout && !got; t++) begin
        @(posedge ring_clk);
        #0.01;
        if (ring_rx_q.size() > 0) begin
          back = ring_rx_q.pop_front();
          got = 1;
        end
      end
      if (request.exp_status >= 0)
        ring_check(request.frame, back, got, request.exp_status);
      ring_results[request.ticket] = back;
      ring_returned[request.ticket] = got;
      @(negedge ring_clk);
      ring_active = 0;
      ring_done++;
    end
  end

  function automatic void ring_check(logic [63:0] frame, logic [63:0] back, bit got, int exp_status);
    int addr;
    bit write;
    addr = int'({frame[51:48], frame[47:40]});
    write = frame[55];
    if (!got) begin
      fail($sformatf("ring %s of %03h did not return", write ? "write" : "read", addr));
      return;
    end
    if (back[63:56] != 8'd255)
      fail($sformatf("ring frame to %03h returned with hop count %0d", addr, back[63:56]));
    if (back[55:40] != frame[55:40])
      fail($sformatf("ring frame to %03h returned with command bytes %04h", addr, back[55:40]));
    if (int'(back[7:0]) != exp_status)
      fail($sformatf("ring %s of %03h returned status %0d, expected %0d", write ? "write" : "read", addr,
                     back[7:0], exp_status));
    else if (write && exp_status == 1 && back[39:8] != frame[39:8])
      fail($sformatf("ring write of %03h returned data %08h, written %08h", addr, back[39:8], frame[39:8]));
  endfunction

  task automatic ring_send(input logic [63:0] frame, input int timeout, input int exp_status,
                           output logic [63:0] back, output bit got);
    int ticket;
    ticket = ring_tickets++;
    ring_requests.push_back('{frame: frame, timeout: timeout, exp_status: exp_status, ticket: ticket});
    while (ring_done <= ticket)
      @(posedge ring_clk);
    back = ring_results[ticket];
    got = ring_returned[ticket];
    ring_results.delete(ticket);
    ring_returned.delete(ticket);
  endtask

  // bytes driven outside the one-frame rule: a cut frame, or a second frame behind the first
  task automatic ring_raw(input logic [63:0] first, input int first_bytes, input logic [63:0] second,
                          input int second_bytes, output int returned, output logic [63:0] back);
    while (ring_active || ring_requests.size() > 0)
      @(posedge ring_clk);
    ring_active = 1;
    ring_rx_q.delete();
    @(negedge ring_clk);
    for (int b = 7; b > 7 - first_bytes; b--) begin
      ring_in_valid = 1;
      ring_in_data = first[8 * b +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = '0;
    @(negedge ring_clk);
    for (int b = 7; b > 7 - second_bytes; b--) begin
      ring_in_valid = 1;
      ring_in_data = second[8 * b +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = '0;
    repeat (300) @(posedge ring_clk);
    returned = ring_rx_q.size();
    back = returned > 0 ? ring_rx_q[0] : '0;
    ring_rx_q.delete();
    ring_active = 0;
  endtask

  task automatic ring_frame(input logic [63:0] frame, input int timeout, output logic [63:0] back, output bit got);
    ring_send(frame, timeout, -1, back, got);
  endtask

  task automatic ring_access(input bit write, input int addr, input logic [31:0] data, input int exp_status,
                             output logic [31:0] rdata);
    logic [63:0] back;
    bit got;
    ring_send({8'd0, write, 3'd0, 4'(addr >> 8), 8'(addr), data, 8'd0}, ring_timeout, exp_status, back, got);
    rdata = back[39:8];
  endtask

  task automatic ring_write(input int addr, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1, addr, data, 1, unused);
  endtask

  // reads send ones in the data bytes, which a read ignores, so that a read taken as a write shows
  task automatic ring_read(input int addr, output logic [31:0] data);
    ring_access(0, addr, 32'hffff_ffff, 1, data);
  endtask

  task automatic ring_expect(input int addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  // register access

  function automatic void setup_ring(int s, int code);
    int g;
    g = m_region[s];
    m_ring_code[s] = code;
    m_cache[s] = s % 16;
    m_prot[s] = s % 8;
    h_size[s][g] = 32 << code;
    h_gen[s][g] = m_gen[s];
    h_first[s][g] = m_ci_start[s];
    h_pi[s][g] = abs_pi(s);
  endfunction

  function automatic logic [63:0] context_word(int s);
    return {5'd0, 3'(m_prot[s]), 4'(m_cache[s]), 4'(m_ring_code[s]), ring_base(s, m_region[s])};
  endfunction

  task automatic write_context(int s);
    logic [63:0] word;
    word = context_word(s);
    ring_write(12'h400 + 2 * s, word[31:0]);
    ring_write(12'h401 + 2 * s, word[63:32]);
  endtask

  task automatic srq_ctrl(int s, bit enable, int watermark, bit clear_error = 0);
    m_loose[s] = 1;
    if (clear_error)
      m_err_clear_sent[s] = now;
    ring_write(12'h100 + 4 * s, {16'd0, 2'd0, 6'(watermark), 6'd0, clear_error, enable});
    m_enable[s] = enable;
    if (clear_error) begin
      m_err_clear_done[s] = now;
      h_fi_known[s] = 0;
      m_fepoch[s]++;
    end
    m_loose[s] = 0;
  endtask

  task automatic srq_index(int s, int pi, int ci);
    m_loose[s] = 1;
    ring_write(12'h102 + 4 * s, {16'(pi), 16'(ci)});
    srq_epoch(s, ci, (pi - ci) & 16'hffff);
    m_loose[s] = 0;
  endtask

  task automatic map_write(int q, bit valid, int s);
    mp_old_valid[q] = mp_valid[q];
    mp_old_srq[q] = mp_srq[q];
    mp_loose[q] = 1;
    mp_valid[q] = valid;
    mp_srq[q] = s;
    ring_write(12'h800 + q, {16'd0, valid, 9'd0, 6'(s)});
    mp_loose[q] = 0;
  endtask

  task automatic lane_enable(bit value);
    m_lane_state = 2;
    ring_write(12'h001, {31'd0, value});
    m_lane_state = value ? 1 : 0;
  endtask

  task automatic config_srqs(int first, int count, int code, int watermark, bit enable);
    for (int s = first; s < first + count; s++) begin
      setup_ring(s, code);
      write_context(s);
      srq_ctrl(s, enable, watermark);
    end
  endtask

  task automatic map_identity(int first, int count);
    for (int q = first; q < first + count; q++) begin
      map_write(q, 1, q);
      qp_of[q] = q;
    end
  endtask

  // software posts WQEs and rings the doorbell
  function automatic bit post(int s, int count);
    int target;
    target = m_target[s] + count;
    if (!host_post(s, target))
      return 0;
    m_target[s] = target;
    doorbell_queue.push_back('{srq: s, pi: (m_ci_start[s] + target) & 16'hffff});
    return 1;
  endfunction

  task automatic new_ring(int s, int code);
    m_region[s] = (m_region[s] + 1) % REGIONS;
    m_gen[s] = (m_gen[s] % 250) + 1;
    setup_ring(s, code);
  endtask

  task automatic check_srq_regs(int s, bit drained);
    logic [31:0] index;
    logic [31:0] fetch;
    int fi;
    int li;
    int ci;
    ring_read(12'h102 + 4 * s, index);
    ring_read(12'h103 + 4 * s, fetch);
    ci = abs_ci(s) & 16'hffff;
    if (index != {16'(abs_pi(s)), 16'(ci)})
      fail($sformatf("SRQ %0d: SRQ_INDEX reads PI %0d CI %0d, expected PI %0d CI %0d", s, index[31:16],
                     index[15:0], abs_pi(s) & 16'hffff, ci));
    fi = int'(fetch[31:16]);
    li = int'(fetch[15:0]);
    if (((li - ci) & 16'hffff) > 32 || ((fi - li) & 16'hffff) > 32)
      fail($sformatf("SRQ %0d: SRQ_FETCH reads FI %0d LI %0d with CI %0d", s, fi, li, ci));
    if (drained && (fi != li || li != (abs_pi(s) & 16'hffff)))
      fail($sformatf("SRQ %0d: SRQ_FETCH reads FI %0d LI %0d, expected both at PI %0d", s, fi, li,
                     abs_pi(s) & 16'hffff));
  endtask

  // traffic

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_lanes_idle(int timeout = 5000);
    int start;
    start = now;
    while ((lane_busy() > 0 || lane_present[0] || lane_present[1] || lane_present[2] || lane_present[3] ||
            lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || lane_queue[2].size() > 0 ||
            lane_queue[3].size() > 0) && now - start < timeout)
      @(posedge clk);
    if (now - start >= timeout)
      fail("lanes did not go idle");
  endtask

  task automatic wait_doorbells(int timeout = 2000);
    int start;
    start = now;
    while (doorbell_queue.size() > 0 && now - start < timeout)
      @(posedge clk);
    if (doorbell_queue.size() > 0)
      fail("doorbells not accepted");
  endtask

  function automatic bit refill_busy();
    for (int s = 0; s < SRQS; s++)
      if (h_out[s])
        return 1;
    return 0;
  endfunction

  task automatic wait_refill_idle(int quiet, int timeout = 20000);
    int start;
    int calm;
    int ars;
    start = now;
    calm = 0;
    ars = h_ar_total;
    wait_doorbells();
    while (calm < quiet && now - start < timeout) begin
      @(posedge clk);
      if (refill_busy() || h_ar_total != ars || axi_arvalid)
        calm = 0;
      else
        calm++;
      ars = h_ar_total;
    end
    if (calm < quiet)
      fail("refill did not go idle");
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    db_stream_on = 0;
    wait_doorbells();
    wait_lanes_idle();
  endtask

  function automatic bit pending_srq(int s);
    return m_enable[s] && !error_possible(s, now + 1) && m_target[s] > m_ok[s];
  endfunction

  // consume every posted WQE of the given SRQs, retrying misses
  task automatic drain(int first = 0, int count = -1, int timeout = 40000);
    int start;
    int pending [$];
    int turn;
    if (count < 0)
      count = srq_count - first;
    stop_traffic();
    start = now;
    turn = 0;
    forever begin
      pending.delete();
      for (int s = first; s < first + count; s++)
        if (pending_srq(s))
          pending.push_back(s);
      if (pending.size() == 0)
        break;
      if (now - start > timeout) begin
        foreach (pending[i])
          fail($sformatf("drain: SRQ %0d still has %0d of %0d WQEs undelivered", pending[i],
                         m_target[pending[i]] - m_ok[pending[i]], m_target[pending[i]]));
        break;
      end
      for (int k = 0; k < LANES; k++)
        if (lane_queue[k].size() < 2) begin
          int s;
          s = pending[(turn + k) % pending.size()];
          lane_queue[k].push_back('{qpn: qp_of[s], exp_status: -1, exp_abs: -1});
        end
      turn++;
      @(posedge clk);
    end
    wait_lanes_idle();
  endtask

  task automatic consume(int s, int count, int lane = 0);
    for (int i = 0; i < count; i++)
      lane_queue[lane].push_back('{qpn: qp_of[s], exp_status: -1, exp_abs: -1});
    wait_lanes_idle();
  endtask

  // background doorbells
  initial begin
    forever begin
      @(posedge clk);
      #0.01;
      if (db_stream_on && rst_n && doorbell_queue.size() == 0 && db_srqs.size() > 0 && rnd(100) < db_rate) begin
        int s;
        int inc;
        s = db_srqs[rnd(db_srqs.size())];
        inc = 1 + rnd(db_inc_max);
        if (m_enable[s] && m_target[s] + inc - m_ok[s] <= db_cap &&
            m_target[s] + inc - m_ok[s] <= h_size[s][m_region[s]] - 8)
          void'(post(s, inc));
      end
    end
  end

  // bring-up and power manager

  task automatic wait_awake();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      ring_read(12'h002, status);
      if (status[0])
        return;
    end
    fail("partition never became awake");
  endtask

  function automatic logic [31:0] id_word();
    return {16'd0, 8'd1, 8'(srq_count)};
  endfunction

  // every loop, SRQ choice and figure follows the count that ID gives
  task automatic read_srq_count();
    logic [31:0] id;
    ring_read(12'h000, id);
    if (id[31:8] != 24'd1 || id[7:0] < 8'd48 || id[7:0] > 8'd64) begin
      fail($sformatf("ID reads %08h, expected version 1 and an SRQ count of 48 to 64", id));
      return;
    end
    srq_count = int'(id[7:0]);
    $display("SRQ count %0d", srq_count);
  endtask

  task automatic bring_up();
    rst_n = 0;
    ring_rst_n = 0;
    cycles(16);
    checks_on = 1;
    cycles(4);
    #0.4 ring_rst_n = 1;
    cycles(3);
    #0.3 rst_n = 1;
    repeat (4) @(posedge ring_clk);
    wait_awake();
    read_srq_count();
  endtask

  task automatic sleep_enter();
    int start;
    #0.31 pm_sleep_req = 1;
    start = now;
    while (!pm_sleep_ack && now - start < 20000)
      @(posedge clk);
    if (!pm_sleep_ack) begin
      fail("pm_sleep_ack did not rise");
      return;
    end
    clamp_expect = 1;
    if (lane_busy() > 0)
      fail($sformatf("sleep acknowledged with %0d lane requests unanswered", lane_busy()));
    if (refill_busy())
      fail("sleep acknowledged with a burst outstanding");
    for (int s = 0; s < SRQS; s++)
      fetch_reset(s, abs_ci(s));
  endtask

  task automatic sleep_exit();
    int start;
    #0.43 pm_sleep_req = 0;
    clamp_expect = 0;
    start = now;
    while (pm_sleep_ack && now - start < 5000)
      @(posedge clk);
    if (pm_sleep_ack)
      fail("pm_sleep_ack did not fall");
  endtask

  // four lanes on one SRQ in one cycle with exact outcomes (-2 leaves a lane idle)
  task automatic four_lanes(int s, int st0, int st1, int st2, int st3);
    int want [LANES];
    int rank;
    int edge_seen;
    want[0] = st0;
    want[1] = st1;
    want[2] = st2;
    want[3] = st3;
    wait_lanes_idle();
    @(posedge clk);
    rank = 0;
    for (int k = 0; k < LANES; k++)
      if (want[k] != -2) begin
        lane_queue[k].push_back('{qpn: qp_of[s], exp_status: want[k], exp_abs: want[k] == ST_OK ? abs_ci(s) + rank : -1});
        if (want[k] == ST_OK)
          rank++;
      end
    wait_lanes_idle();
    edge_seen = -1;
    for (int k = 0; k < LANES; k++)
      if (want[k] != -2) begin
        if (edge_seen < 0)
          edge_seen = last_accept[k];
        else if (last_accept[k] != edge_seen)
          fail($sformatf("SRQ %0d: lanes were not accepted in one cycle (lane %0d at %0d, first at %0d)", s, k,
                         last_accept[k], edge_seen));
      end
  endtask

  // runs

  task automatic run_workload();
    int start_ok;
    bring_up();
    config_srqs(0, srq_count, 3, 24, 1);
    map_identity(0, srq_count);
    for (int q = srq_count; q < srq_count + 32; q++)
      map_write(q, 1, (q * 5) % srq_count);
    lane_enable(1);
    h_lat_min = 30;
    h_lat_max = 90;
    h_interleave = 1;
    h_arready_pct = 85;
    h_gap_pct = 5;
    for (int s = 0; s < srq_count; s++)
      void'(post(s, 24 + rnd(40)));
    for (int k = 0; k < LANES; k++)
      for (int q = 0; q < srq_count + 32; q++)
        lane_qps[k].push_back(q);
    for (int s = 0; s < srq_count; s++)
      db_srqs.push_back(s);
    db_rate = 60;
    db_inc_max = 8;
    db_cap = 120;
    db_stream_on = 1;
    traffic_on = 1;
    start_ok = m_ok_total;
    $display("FIGURE peak_start_ns %0.1f", $realtime);
    cycles(4000);
    $display("FIGURE peak_end_ns %0.1f", $realtime);
    $display("workload: %0d WQEs in 4000 cycles, %0d bursts", m_ok_total - start_ok, h_ar_total);
    drain();
    wait_refill_idle(20);
    for (int s = 0; s < srq_count; s++)
      check_srq_regs(s, 1);
  endtask

  task automatic run_distinct();
    real figure;
    int used;
    bring_up();
    used = srq_count - srq_count % 4;
    config_srqs(0, used, 1, 32, 1);
    map_identity(0, used);
    lane_enable(1);
    h_lat_min = 4;
    h_lat_max = 8;
    for (int s = 0; s < used; s++)
      void'(post(s, 32));
    wait_refill_idle(40);
    @(posedge clk);

    // lane k takes the SRQs k, k + 4 and so on, so the lanes stay on different banks
    measure_on = 1;
    for (int k = 0; k < LANES; k++)
      for (int j = 0; j < used / 4; j++)
        for (int i = 0; i < 32; i++)
          lane_queue[k].push_back('{qpn: k + 4 * j, exp_status: ST_OK, exp_abs: i});
    wait_lanes_idle();
    measure_on = 0;
    figure = real'(measure_ok) / real'(measure_last - measure_first + 1);
    $display("distinct: %0d WQEs from cycle %0d to %0d", measure_ok, measure_first, measure_last);
    $display("FIGURE distinct_wqe_per_cycle %0.3f", figure);
    for (int k = 0; k < LANES; k++)
      if (lane_acc_count[k] != lane_acc_last[k] - lane_acc_first[k] + 1)
        fail($sformatf("lane %0d accepted %0d requests in %0d cycles on distinct banks", k, lane_acc_count[k],
                       lane_acc_last[k] - lane_acc_first[k] + 1));
    for (int s = 0; s < used; s += 5)
      check_srq_regs(s, 1);
  endtask

  task automatic run_spread();
    int start_ok;
    real figure;
    bring_up();
    config_srqs(0, srq_count, 3, 24, 1);
    map_identity(0, srq_count);
    lane_enable(1);
    h_lat_min = 10;
    h_lat_max = 20;
    for (int s = 0; s < srq_count; s++)
      void'(post(s, 32));
    wait_refill_idle(40);
    for (int s = 0; s < srq_count; s++)
      void'(post(s, 200));
    wait_doorbells();
    for (int k = 0; k < LANES; k++)
      for (int q = 0; q < srq_count; q++)
        lane_qps[k].push_back(q);
    traffic_on = 1;
    cycles(100);
    start_ok = m_ok_total;
    for (int k = 0; k < LANES; k++)
      share_count[k] = 0;
    share_on = 1;
    cycles(1000);
    figure = real'(m_ok_total - start_ok) / 1000.0;
    $display("spread: %0d WQEs in 1000 cycles, %0d beats landed", m_ok_total - start_ok, h_beat_total);
    $display("FIGURE spread_wqe_per_cycle %0.3f", figure);

    // the prefetched WQEs are gone after this, so the rate falls to that of refill, and the lanes share it
    cycles(2000);
    share_on = 0;
    begin
      int total;
      total = 0;
      for (int k = 0; k < LANES; k++)
        total += share_count[k];
      $display("spread: lanes delivered %0d, %0d, %0d and %0d in 3000 cycles", share_count[0], share_count[1],
               share_count[2], share_count[3]);
      for (int k = 0; k < LANES; k++)
        if (real'(share_count[k]) < 0.95 * real'(total) / real'(LANES))
          fail($sformatf("lane %0d delivered %0d of %0d WQEs, rotating priority gives each lane a quarter", k,
                         share_count[k], total));
    end
    drain();
    wait_refill_idle(20);
    for (int s = 0; s < srq_count; s += 7)
      check_srq_regs(s, 1);
  endtask

  task automatic run_refill();
    real figure;
    int ci;
    int bursts [SRQS];
    bring_up();
    for (int s = 0; s < srq_count; s++) begin
      ci = (s % 8 == 0) ? 16'hffe1 + 2 * s : (s * 74 + 1) & 16'hffff;
      setup_ring(s, 3);
      write_context(s);
      srq_index(s, ci, ci);
      setup_ring(s, 3);
      srq_ctrl(s, 1, 16);
    end
    map_identity(0, srq_count);
    lane_enable(1);
    h_lat_min = 12;
    h_lat_max = 12;

    // odd PI after odd CI, so the next burst starts mid-beat
    for (int s = 0; s < srq_count; s++)
      void'(post(s, 16 + 2 * (s % 4)));
    wait_refill_idle(40);
    for (int s = 0; s < srq_count; s++)
      void'(post(s, 150));
    wait_doorbells();
    for (int k = 0; k < LANES; k++)
      for (int q = 0; q < srq_count; q++)
        lane_qps[k].push_back(q);
    for (int s = 0; s < srq_count; s++)
      bursts[s] = h_ar_count[s];
    traffic_on = 1;

    // the window opens once every SRQ is past its burst from an odd index
    begin
      int start;
      bit waiting;
      start = now;
      waiting = 1;
      while (waiting && now - start < 6000) begin
        @(posedge clk);
        waiting = 0;
        for (int s = 0; s < srq_count; s++)
          if (h_ar_count[s] < bursts[s] + 2)
            waiting = 1;
      end
      if (waiting)
        fail("refill: some SRQ made fewer than two bursts");
      $display("refill: window opens %0d cycles after the lanes start", now - start);
    end
    h_new_total = 0;
    h_window_beats = 0;
    h_count_on = 1;
    cycles(2000);
    h_count_on = 0;
    figure = real'(h_new_total) / 2000.0;
    $display("refill: %0d WQEs landed in %0d beats in 2000 cycles", h_new_total, h_window_beats);
    $display("FIGURE refill_wqe_per_cycle %0.3f", figure);
    drain();
    wait_refill_idle(20);
    for (int s = 0; s < srq_count; s += 4)
      check_srq_regs(s, 1);

    // one SRQ refilling alone with a fast host, consumed by all lanes
    h_lat_min = 1;
    h_lat_max = 3;
    for (int q = 100; q < 104; q++)
      map_write(q, 1, 7);
    for (int k = 0; k < LANES; k++) begin
      lane_qps[k].delete();
      lane_qps[k].push_back(100 + k);
    end
    for (int round = 0; round < 3; round++) begin
      void'(post(7, 200));
      wait_doorbells();
      traffic_on = 1;
      while (m_ok[7] < m_target[7] && now < watchdog_cycles - 1000)
        @(posedge clk);
      stop_traffic();
    end
    $display("refill: SRQ 7 alone took %0d bursts", h_ar_count[7]);
    wait_refill_idle(20);
    check_srq_regs(7, 1);

    // each SRQ refilling alone and rung again while its burst is out, so its offer is the last one.
    // The burst fails, so every SRQ also raises an error event with nothing else pending.
    h_lat_min = 30;
    h_lat_max = 30;
    for (int s = 0; s < srq_count; s++) begin
      int start;
      h_err_srq = s;
      h_err_beat = 0;
      m_expect[s][EV_ERROR]++;
      void'(post(s, 3));
      wait_doorbells();
      start = now;
      while (!h_out[s] && now - start < 200)
        @(posedge clk);
      if (!h_out[s])
        fail($sformatf("refill: SRQ %0d issued no burst", s));
      void'(post(s, 3));
      while (m_events[s][EV_ERROR] < m_expect[s][EV_ERROR] && now - start < 400)
        @(posedge clk);
      check_events($sformatf("refill error on SRQ %0d alone", s));
      srq_ctrl(s, 1, 16, 1);
      wait_refill_idle(8);
    end
    drain();
    wait_refill_idle(20);
    for (int s = 0; s < srq_count; s += 5)
      check_srq_regs(s, 1);
  endtask

  task automatic run_latency();
    int worst;
    bring_up();

    // CIs staggered by four SRQs, so that the SRQs of each lane below 32 start on every bank
    for (int s = 0; s < 32; s++) begin
      setup_ring(s, 1);
      write_context(s);
      srq_index(s, 16'h0100 + (s / LANES) % 4, 16'h0100 + (s / LANES) % 4);
      setup_ring(s, 1);
      srq_ctrl(s, 1, 32);
    end
    map_identity(0, 32);
    lane_enable(1);
    for (int s = 0; s < 32; s++)
      void'(post(s, 24));
    wait_refill_idle(40);
    worst = 0;
    for (int t = 0; t < 24; t++) begin
      int k;
      int s;
      k = t % LANES;
      s = (t * 3) % 8;
      cycles(10);
      lane_queue[k].push_back('{qpn: s, exp_status: ST_OK, exp_abs: abs_ci(s)});
      wait_lanes_idle();
      if (last_latency[k] != 6)
        fail($sformatf("lane %0d SRQ %0d: uncontended latency %0d cycles, specified 6", k, s, last_latency[k]));
      if (last_latency[k] > worst)
        worst = last_latency[k];
    end
    $display("FIGURE consume_latency_cycles %0d", worst);
    contended_rounds();
    drain(0, 32);
  endtask

  // Contended reads with exact latencies. Every WQE has landed and nothing is posted beyond, so no
  // refill write meets a read. Within a case each SRQ is read by one lane only.
  int plan_ci [SRQS];
  int plan_lane [SRQS];
  int rotation_offset;

  task automatic contend_begin();
    wait_lanes_idle();
    for (int s = 0; s < SRQS; s++) begin
      plan_ci[s] = abs_ci(s);
      plan_lane[s] = -1;
    end
    for (int k = 0; k < LANES; k++) begin
      contend_latency[k].delete();
      contend_accept[k].delete();
    end
  endtask

  function automatic int srq_on_bank(int lane, int bank);
    for (int s = 0; s < 32; s++)
      if ((plan_lane[s] < 0 || plan_lane[s] == lane) && (plan_ci[s] + s) % 4 == bank && plan_ci[s] < abs_pi(s)) begin
        plan_lane[s] = lane;
        plan_ci[s]++;
        return s;
      end
    fail($sformatf("bench: lane %0d has no landed WQE left on bank %0d", lane, bank));
    return lane;
  endfunction

  function automatic void contend_request(int lane, int bank);
    int s;
    s = srq_on_bank(lane, bank);
    lane_queue[lane].push_back('{qpn: s, exp_status: ST_OK, exp_abs: plan_ci[s] - 1});
  endfunction

  // the lane given priority at an edge follows from one read of every lane on one bank
  task automatic rotation_calibrate();
    int n;
    int top;
    contend_begin();
    next_edge_mod4(0);
    n = now;
    contend_on = 1;
    for (int k = 0; k < LANES; k++)
      contend_request(k, 2);
    wait_lanes_idle();
    contend_on = 0;
    top = -1;
    for (int k = 0; k < LANES; k++)
      if (contend_latency[k].size() == 1 && contend_latency[k][0] == 6)
        top = k;
    if (top < 0) begin
      fail("rotation: no lane read bank 2 at the first edge");
      rotation_offset = 0;
      return;
    end
    for (int k = 0; k < LANES; k++)
      if (contend_accept[k].size() != 1 || contend_accept[k][0] != n || contend_latency[k].size() != 1 ||
          contend_latency[k][0] != 6 + (k - top + LANES) % LANES)
        fail($sformatf("rotation: lane %0d read bank 2 with latency %0d, lane %0d first in turn gives %0d", k,
                       contend_latency[k].size() > 0 ? contend_latency[k][0] : -1, top, 6 + (k - top + LANES) % LANES));
    rotation_offset = ((top - n - 5) % 4 + 4) % 4;
    $display("latency: lane %0d first in turn at edge %0d", top, n + 5);
  endtask

  // Lanes hog - 1, hog and the victim hog + 1 take part. All start at edge n, their requests enter the
  // queues from edge n + 4, and lane hog - 1 is first in turn at n + 5, the hog at n + 6 and the victim
  // at n + 7. Banks are named relative to a turn, so that the cases use every bank alike.
  task automatic contend_case(string name, int hog, int turn, int banks [3][$], int latencies [3][$]);
    int lane;
    int n;
    contend_begin();
    next_edge_mod4(((hog - 2 - rotation_offset) % 4 + 8) % 4);
    n = now;
    contend_on = 1;
    for (int j = 0; j < 3; j++)
      foreach (banks[j][i])
        contend_request((hog + 3 + j) % LANES, (banks[j][i] + turn) % 4);
    wait_lanes_idle();
    contend_on = 0;
    for (int j = 0; j < 4; j++) begin
      int count;
      lane = (hog + 3 + j) % LANES;
      count = j < 3 ? banks[j].size() : 0;
      if (contend_accept[lane].size() != count || contend_latency[lane].size() != count) begin
        fail($sformatf("%s: lane %0d took %0d requests and answered %0d, expected %0d", name, lane,
                       contend_accept[lane].size(), contend_latency[lane].size(), count));
        continue;
      end
      for (int i = 0; i < count; i++) begin
        if (contend_accept[lane][i] != n + i)
          fail($sformatf("%s: lane %0d took request %0d at edge %0d, expected %0d", name, lane, i,
                         contend_accept[lane][i], n + i));
        if (contend_latency[lane][i] != latencies[j][i])
          fail($sformatf("%s: lane %0d request %0d (bank %0d) latency %0d, expected %0d with lane %0d as the hog", name,
                         lane, i, (banks[j][i] + turn) % 4, contend_latency[lane][i], latencies[j][i], hog));
      end
    end
  endtask

  // Case one: the hog reads banks 0, 0, 1 and 1 from n + 5, and the victim asks for banks 0 and 1.
  // The victim loses bank 0 at n + 5 and n + 6 and reads its younger request on bank 1 at n + 6, while
  // bank 1 is free; the hog's own younger request there must not ask, because its oldest won. The
  // oldest follows at n + 7, and both answers take 8 cycles. Reading bank 1 only after bank 0 would
  // meet the hog on bank 1 at n + 8 and take 9.
  // Case two: the hog reads banks 0, 0, 1, 2, 1 and 3 from n + 5, and the victim asks for banks 0 to 3.
  // The victim reads bank 1 as a younger request at n + 6, its oldest at n + 7 with that WQE waiting,
  // and bank 3 as a younger request at n + 8, when the hog holds bank 2. With one WQE waiting and the
  // read of n + 7 being the next answer, that read is allowed. Bank 2 follows at n + 9 and every answer
  // takes 8 cycles; without the read at n + 8 the victim meets the hog on bank 3 at n + 10.
  // Case three: lane hog - 1 reads bank 0 at n + 5 ahead of the hog and the victim, which both ask for
  // banks 0 and 1. At n + 6 the hog is first in turn and reads bank 0; its younger request on bank 1
  // must not ask, because its oldest won, so the victim's younger request reads bank 1. The victim
  // reads bank 0 at n + 7, first in turn, and the hog's third request holds bank 1 at n + 8. The hog's
  // answers take 7 cycles and the victim's 8; a victim that reads bank 1 only at n + 8 takes 9.
  task automatic contended_rounds();
    int banks [3][$];
    int latencies [3][$];
    rotation_calibrate();
    for (int hog = 0; hog < LANES; hog++) begin
      // top up to 24 landed WQEs per SRQ
      for (int s = 0; s < 32; s++)
        if (abs_pi(s) - abs_ci(s) < 24)
          void'(post(s, 24 - (abs_pi(s) - abs_ci(s))));
      wait_refill_idle(40);

      // each case on all four banks, so that every lane meets every bank in every role
      for (int turn = 0; turn < 4; turn++) begin
        banks = '{'{}, '{0, 0, 1, 1}, '{0, 1}};
        latencies = '{'{}, '{6, 6, 6, 6}, '{8, 8}};
        contend_case("contended case one", hog, turn, banks, latencies);
        banks = '{'{}, '{0, 0, 1, 2, 1, 3}, '{0, 1, 2, 3}};
        latencies = '{'{}, '{6, 6, 6, 6, 6, 6}, '{8, 8, 8, 8}};
        contend_case("contended case two", hog, turn, banks, latencies);
        banks = '{'{0}, '{0, 1, 1}, '{0, 1}};
        latencies = '{'{6}, '{7, 7, 7}, '{8, 8}};
        contend_case("contended case three", hog, turn, banks, latencies);
      end
    end
    $display("latency: the three contended cases met with each lane as the hog on every bank");
  endtask

  task automatic run_race();
    bring_up();
    config_srqs(8, 4, 2, 32, 1);
    map_identity(8, 4);
    for (int q = 208; q < 211; q++)
      map_write(q, 1, 11);
    lane_enable(1);
    h_lat_min = 3;
    h_lat_max = 6;

    // posted count against the lanes' rank
    void'(post(10, 1));
    wait_refill_idle(30);
    four_lanes(10, ST_OK, ST_EMPTY, ST_EMPTY, ST_EMPTY);
    void'(post(10, 4));
    wait_refill_idle(30);
    four_lanes(10, ST_OK, ST_OK, ST_OK, ST_OK);
    void'(post(10, 3));
    wait_refill_idle(30);
    four_lanes(10, ST_OK, ST_OK, ST_OK, ST_EMPTY);
    void'(post(10, 2));
    wait_refill_idle(30);
    four_lanes(10, ST_OK, -2, ST_OK, -2);
    four_lanes(10, -2, ST_EMPTY, -2, ST_EMPTY);

    // posted but not landed: MISS for the posted rank, EMPTY beyond it
    void'(post(10, 1));
    wait_refill_idle(30);
    h_hold[10] = 1;
    void'(post(10, 1));
    wait_doorbells();
    while (!h_out[10])
      @(posedge clk);
    cycles(10);
    four_lanes(10, ST_OK, ST_MISS, ST_EMPTY, ST_EMPTY);
    h_hold[10] = 0;
    wait_refill_idle(30);
    four_lanes(10, ST_OK, ST_EMPTY, ST_EMPTY, ST_EMPTY);
    void'(post(10, 2));
    wait_refill_idle(30);
    h_hold[10] = 1;
    void'(post(10, 2));
    wait_doorbells();
    while (!h_out[10])
      @(posedge clk);
    cycles(10);
    four_lanes(10, ST_OK, ST_OK, ST_MISS, ST_MISS);
    h_hold[10] = 0;
    wait_refill_idle(30);
    four_lanes(10, ST_OK, ST_OK, ST_EMPTY, ST_EMPTY);

    // doorbells of one WQE racing four lanes on a nearly empty SRQ
    h_lat_min = 1;
    h_lat_max = 4;
    lane_qps[0].push_back(11);
    lane_qps[1].push_back(208);
    lane_qps[2].push_back(209);
    lane_qps[3].push_back(210);
    traffic_on = 1;
    for (int i = 0; i < 600; i++) begin
      void'(post(11, 1 + (i % 7 == 3 ? 1 : 0)));
      wait_doorbells();
      cycles(rnd(3));
    end
    $display("race: SRQ 11 %0d WQEs posted, %0d delivered while posting", m_target[11], m_ok[11]);
    drain(8, 4);
    wait_refill_idle(20);
    for (int s = 8; s < 12; s++)
      check_srq_regs(s, 1);
    withdrawn_offers();
  endtask

  // until the SRQ has issued more bursts than given
  task automatic wait_burst(int s, int bursts, int limit);
    int start;
    start = now;
    while (h_ar_count[s] == bursts && now - start < limit)
      @(posedge clk);
    if (h_ar_count[s] == bursts)
      fail($sformatf("SRQ %0d: no burst within %0d cycles", s, limit));
  endtask

  // The offer of an SRQ is withdrawn when its count comes to nothing, and the SRQ must be picked again
  // later. The protocol model reaches this with FI 31 past an odd CI, one WQE posted beyond FI and a
  // doorbell of one more in the pick's cycle. The need bit leaves such an SRQ out until the next grant
  // makes CI even, so SRQ 12 replays that sequence and must be refilled right after the grant. The
  // design's own withdrawal follows a doorbell that moves PI back between the pick and the count, which
  // SRQ 13 replays: the SRQ must be picked again at the next doorbell.
  task automatic withdrawn_offers();
    int ci;
    int bursts;
    int taken;
    int old_pi;
    for (int s = 12; s < 14; s++) begin
      ci = s == 12 ? 16'h0141 : 16'h0200;
      setup_ring(s, 2);
      write_context(s);
      srq_index(s, ci, ci);
      setup_ring(s, 2);
      srq_ctrl(s, 1, 32);
      map_write(s, 1, s);
      qp_of[s] = s;
    end
    h_lat_min = 4;
    h_lat_max = 8;

    // SRQ 12: 31 WQEs fetched and landed past CI 0x0141, then two doorbells of one WQE each
    void'(post(12, 31));
    wait_refill_idle(30);
    ring_expect(12'h103 + 4 * 12, {16'h0160, 16'h0160}, "withdrawn offer: FI and LI 31 past an odd CI");
    bursts = h_ar_count[12];
    void'(post(12, 1));
    void'(post(12, 1));
    wait_doorbells();
    cycles(60);
    if (h_ar_count[12] != bursts)
      fail("withdrawn offer: SRQ 12 refilled with FI 31 past an odd CI");

    // the grant at edge n + 3 makes CI even; the index tests see it at n + 4, the pick is at n + 5 and
    // the AR transfer four stages later
    lane_queue[0].push_back('{qpn: 12, exp_status: ST_OK, exp_abs: 16'h0141});
    wait_burst(12, bursts, 100);
    taken = lane_take_edge[0];
    $display("race: SRQ 12 granted for the request of edge %0d, AR at edge %0d", taken, h_ar_edge[12]);
    if (h_ar_edge[12] != taken + 10)
      fail($sformatf("withdrawn offer: SRQ 12 burst at edge %0d after the request of edge %0d, expected %0d",
                     h_ar_edge[12], taken, taken + 10));
    drain(12, 1);
    wait_refill_idle(20);
    check_srq_regs(12, 1);

    // SRQ 13: PI moves three ahead and back in consecutive cycles, then five ahead
    void'(post(13, 4));
    wait_refill_idle(30);
    bursts = h_ar_count[13];
    old_pi = abs_pi(13) & 16'hffff;
    void'(post(13, 3));
    doorbell_queue.push_back('{srq: 13, pi: old_pi});
    m_target[13] -= 3;
    wait_doorbells();
    cycles(60);
    if (h_ar_count[13] != bursts)
      fail("withdrawn offer: SRQ 13 refilled for a doorbell that was taken back");
    void'(post(13, 5));
    wait_doorbells();
    taken = db_last_accept;
    wait_burst(13, bursts, 100);
    $display("race: SRQ 13 doorbell at edge %0d after a withdrawn offer, AR at edge %0d", taken, h_ar_edge[13]);
    if (h_ar_edge[13] != taken + 9)
      fail($sformatf("withdrawn offer: SRQ 13 burst at edge %0d after the doorbell of edge %0d, expected %0d",
                     h_ar_edge[13], taken, taken + 9));
    drain(13, 1);
    wait_refill_idle(20);
    check_srq_regs(13, 1);
  endtask

  task automatic run_fasthost();
    bring_up();
    config_srqs(0, 16, 2, 32, 1);
    map_identity(0, 16);
    for (int q = 16; q < 32; q++)
      map_write(q, 1, 5);
    lane_enable(1);
    h_lat_min = 1;
    h_lat_max = 2;
    h_interleave = 1;
    for (int s = 0; s < 16; s++)
      void'(post(s, 40));
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 8; i++)
        lane_qps[k].push_back(5);
      for (int q = 16; q < 32; q++)
        lane_qps[k].push_back(q);
      for (int q = 0; q < 16; q++)
        lane_qps[k].push_back(q);
    end
    for (int k = 2; k < LANES; k++)
      for (int q = 0; q < 16; q++)
        lane_qps[k].push_back(q);
    for (int s = 0; s < 16; s++)
      db_srqs.push_back(s);
    for (int i = 0; i < 8; i++)
      db_srqs.push_back(5);
    db_rate = 80;
    db_inc_max = 6;
    db_cap = 80;
    db_stream_on = 1;
    traffic_on = 1;
    cycles(3000);
    lane_idle_pct = 40;
    cycles(2000);
    lane_idle_pct = 0;
    $display("fasthost: %0d WQEs delivered, %0d bursts", m_ok_total, h_ar_total);
    drain(0, 16);
    wait_refill_idle(20);
    for (int s = 0; s < 16; s += 5)
      check_srq_regs(s, 1);
    one_bank_rounds();
    trim_rounds();
    disable_trim();
  endtask

  // The protocol model's trim across a disable: a lane is granted index i, software disables the SRQ,
  // writes SRQ_INDEX to move PI and CI back to i, enables it and rings one WQE, so the next offer starts
  // at the slot of the grant. The offer must not write that slot before the grant's read. Three ring
  // writes take far longer than any read waits in a lane, so here the read always comes first and the
  // trim has nothing to cut; the case checks that the old WQE and the rewritten one are both delivered.
  task automatic disable_trim();
    int v;
    int i;
    int taken;
    int answered;
    int bursts;
    int index_done;
    int rung;
    v = 3;
    void'(post(v, 1));
    wait_refill_idle(20);
    i = abs_ci(v);
    h_lat_min = 1;
    h_lat_max = 1;
    lane_queue[1].push_back('{qpn: v, exp_status: ST_OK, exp_abs: i});
    srq_ctrl(v, 0, 32);
    wait_lanes_idle();
    taken = lane_take_edge[1];
    answered = taken + last_latency[1];

    // software rewrites the WQE at i before it rings it again
    m_gen[v] = (m_gen[v] % 250) + 1;
    h_gen[v][m_region[v]] = m_gen[v];
    srq_index(v, i, i);
    index_done = now;
    srq_ctrl(v, 1, 32);
    bursts = h_ar_count[v];
    void'(post(v, 1));
    wait_doorbells();
    rung = db_last_accept;
    wait_burst(v, bursts, 100);
    wait_refill_idle(8);
    lane_queue[1].push_back('{qpn: v, exp_status: ST_OK, exp_abs: i});
    wait_lanes_idle();
    $display("fasthost: SRQ %0d index %0d taken at edge %0d and answered at %0d; SRQ_INDEX done by %0d, rung at %0d, AR at %0d",
             v, i & 16'hffff, taken, answered, index_done, rung, h_ar_edge[v]);
    if (answered >= index_done)
      fail($sformatf("bench: the grant of edge %0d was answered at %0d, after SRQ_INDEX, which this case leaves out", taken,
                     answered));
    if (h_ar_edge[v] != rung + 9)
      fail($sformatf("disable trim: SRQ %0d rung at edge %0d, burst at %0d, expected %0d", v, rung, h_ar_edge[v],
                     rung + 9));
    check_srq_regs(v, 1);
  endtask

  // Each lane reads its own four SRQs in turn, aligned so that every request of a round falls on one
  // bank. The lane queues fill and reads wait many cycles while the fast host refills the same slots,
  // so a burst that is not trimmed against every queued read overwrites a WQE before it is read.
  task automatic one_bank_rounds();
    for (int s = 0; s < 16; s++)
      void'(post(s, 100));
    wait_refill_idle(20);
    for (int s = 0; s < 16; s++)
      for (int i = (4 - (abs_ci(s) + s) % 4) % 4; i > 0; i--)
        lane_queue[s % LANES].push_back('{qpn: s, exp_status: ST_OK, exp_abs: -1});
    wait_lanes_idle();
    for (int s = 0; s < 16; s++)
      if ((abs_ci(s) + s) % 4 != 0)
        fail($sformatf("SRQ %0d not aligned for the one-bank rounds", s));
    for (int n = 0; n < 48; n++)
      for (int k = 0; k < LANES; k++)
        for (int j = 0; j < 4; j++)
          lane_queue[k].push_back('{qpn: 4 * k + j, exp_status: ST_OK, exp_abs: abs_ci(4 * k + j) + n});
    wait_lanes_idle();
    drain(0, 16);
    wait_refill_idle(20);
    for (int s = 0; s < 16; s += 5)
      check_srq_regs(s, 1);
  endtask

  // An offer that follows a grant must be trimmed while the granted read of q waits in its bank queue.
  // Lane v holds four reads of the bank of q ahead of q, and lane v - 1, which is ahead of lane v in
  // three of every four cycles of the rotation, keeps that bank busy, so q waits about 16 cycles
  // while the host answers in one. The victim rests at FI = LI = q + 32 - room, and a burst from FI
  // reaches the slot of q after room WQEs. With room 1 the SRQ waits at FI = q + 31 below PI and is
  // offered as soon as q is granted; otherwise PI = FI until a doorbell follows q.
  int trim_first;
  int trim_bank;

  task automatic trim_setup();
    int ci;
    trim_first = 16;
    trim_bank = 0;

    // watermark 1, so the group is fetched once and no refill write of it meets a case
    for (int x = trim_first; x < trim_first + 32; x++) begin
      ci = 64 + (4 - x % 4) % 4;
      setup_ring(x, 3);
      write_context(x);
      srq_index(x, ci, ci);
      setup_ring(x, 3);
      srq_ctrl(x, 1, 1);
      map_write(x, 1, x);
      qp_of[x] = x;
      void'(post(x, 40));
    end
    wait_refill_idle(30);
  endtask

  task automatic trim_case(int lane, int room, int victim);
    int ahead;
    int q;
    int fi;
    int x;
    ahead = (lane + 3) % LANES;

    // q odd, so the offer after the grant ends on slot q rather than one short of it
    q = 16'h0400 + 32 * victim + 16 + ((trim_bank - victim) % 4 + 4) % 4;
    fi = room == 1 ? q + 31 : q + 32 - room;
    srq_ctrl(victim, 0, 32);
    new_ring(victim, 2);
    write_context(victim);
    srq_index(victim, room == 1 ? q + 40 : fi, q);
    setup_ring(victim, 2);
    srq_ctrl(victim, 1, 32);
    wait_refill_idle(30);
    if ((q + victim) % 4 != trim_bank || (q & 1) == 0)
      fail($sformatf("trim: index %0d of SRQ %0d is not an odd index on bank %0d", q, victim, trim_bank));
    begin
      logic [31:0] fetch;
      ring_read(12'h103 + 4 * victim, fetch);
      if (fetch != {16'(fi), 16'(fi)})
        fail($sformatf("trim: SRQ %0d waits with FI %0d LI %0d, expected both at %0d", victim, fetch[31:16],
                       fetch[15:0], fi & 16'hffff));
    end
    h_lat_min = 1;
    h_lat_max = 1;
    h_interleave = 0;

    // every SRQ of the group is on the bank, and each is read once per case
    for (int i = 4; i < 32; i++) begin
      x = trim_first + i;
      lane_queue[ahead].push_back('{qpn: x, exp_status: ST_OK, exp_abs: abs_ci(x)});
    end
    cycles(8);
    for (int i = 0; i < 4; i++) begin
      x = trim_first + i;
      lane_queue[lane].push_back('{qpn: x, exp_status: ST_OK, exp_abs: abs_ci(x)});
    end
    lane_queue[lane].push_back('{qpn: victim, exp_status: ST_OK, exp_abs: q});

    // the doorbell follows q by one edge, so the count is read just after the grant of q
    while (lane_queue[lane].size() > 0)
      @(posedge clk);
    if (room > 1)
      void'(post(victim, 24));
    wait_lanes_idle();
    trim_bank = (trim_bank + 1) % 4;
    drain(victim, 1);
    wait_refill_idle(20);
    check_srq_regs(victim, 1);
  endtask

  task automatic trim_rounds();
    int rooms [$];
    int lanes [$];
    if (srq_count < 48)
      return;
    trim_setup();
    lanes = '{1, 2, 3, 0, 1, 1, 1, 1, 1};
    rooms = '{1, 1, 1, 1, 2, 3, 4, 5, 6};
    foreach (rooms[i])
      trim_case(lanes[i], rooms[i], 2 * (i % 8) + (trim_bank % 2 == 0 ? 1 : 0));
    $display("trim: %0d cases, %0d bursts in all", rooms.size(), h_ar_total);
  endtask

  // limit events are armed on every stride-th SRQ while ev_ready is low, then taken back to back.
  // Arming starts after the last SRQ taken, so the first event raised is also the first in turn.
  task automatic event_pass(int stride, int offset);
    int list [$];
    int first;
    int start;
    bit left;
    for (int s = offset; s < srq_count; s += stride)
      list.push_back(s);
    first = 0;
    foreach (list[i])
      if (list[i] <= order_last)
        first = i + 1;
    ev_ready_mode = 0;
    for (int i = 0; i < list.size(); i++) begin
      int s;
      s = list[(first + i) % list.size()];
      m_expect[s][EV_LIMIT]++;
      order_pending[s] = 1;
      ring_write(12'h101 + 4 * s, 32'd1);
    end
    cycles(8);
    ev_ready_mode = 1;
    start = now;
    left = 1;
    while (left && now - start < 4 * srq_count + 40) begin
      @(posedge clk);
      left = 0;
      for (int s = 0; s < SRQS; s++)
        if (order_pending[s])
          left = 1;
    end
    if (left)
      fail($sformatf("limit events of stride %0d from SRQ %0d not all taken", stride, offset));
  endtask

  task automatic run_events();
    logic [31:0] data;
    int start;
    int strides [$];
    int offsets [$];
    bring_up();
    config_srqs(20, 10, 2, 32, 1);
    map_identity(20, 10);
    lane_enable(1);
    h_lat_min = 4;
    h_lat_max = 10;
    ev_ready_mode = 1;

    // round-robin order over sparse sets, so each SRQ meets its pending neighbours at several distances
    for (int s = 0; s < srq_count; s++)
      if (s < 20 || s >= 30)
        srq_ctrl(s, 1, 0);
    strides = '{1, 2, 2, 4, 4, 4, 4, 8, 8, 8, 8, 16, 16, 16, 32, 32, 32, 48, 40, 36, 34};
    offsets = '{0, 0, 1, 0, 1, 2, 3, 0, 3, 5, 6, 2, 9, 13, 1, 7, 20, 4, 11, 22, 28};
    order_on = 1;
    foreach (strides[i])
      event_pass(strides[i], offsets[i]);
    order_on = 0;
    check_events("limit events in round-robin order");

    // limit reached by consumption
    void'(post(20, 10));
    wait_refill_idle(30);
    ring_write(12'h101 + 4 * 20, 32'd8);
    ring_expect(12'h100 + 4 * 20, 32'h0001_2001, "limit armed");
    consume(20, 2);
    cycles(40);
    check_events("posted count at the limit");
    m_expect[20][EV_LIMIT]++;
    consume(20, 1);
    cycles(40);
    check_events("posted count below the limit");
    ring_expect(12'h100 + 4 * 20, 32'h0000_2001, "limit disarmed by its event");
    consume(20, 1);
    cycles(40);
    check_events("limit not re-armed");

    // armed below the posted count already
    void'(post(21, 3));
    wait_refill_idle(30);
    m_expect[21][EV_LIMIT]++;
    ring_write(12'h101 + 4 * 21, 32'd5);
    cycles(40);
    check_events("limit written above the posted count");

    // a disabled SRQ raises nothing until enabled
    srq_ctrl(24, 0, 32);
    ring_write(12'h101 + 4 * 24, 32'd5);
    cycles(40);
    check_events("limit on a disabled SRQ");
    ring_expect(12'h100 + 4 * 24, 32'h0001_2000, "limit armed on a disabled SRQ");
    m_expect[24][EV_LIMIT]++;
    srq_ctrl(24, 1, 32);
    cycles(40);
    check_events("limit on enable");

    // a second limit event merges with the pending one
    ev_ready_mode = 0;
    void'(post(22, 2));
    void'(post(23, 1));
    wait_refill_idle(30);
    m_expect[22][EV_LIMIT]++;
    m_expect[23][EV_LIMIT]++;
    ring_write(12'h101 + 4 * 22, 32'd4);
    ring_write(12'h101 + 4 * 23, 32'd4);
    cycles(20);
    if (!ev_valid)
      fail("no event presented while two are pending");
    ring_write(12'h101 + 4 * 22, 32'd4);
    cycles(20);
    ring_expect(12'h100 + 4 * 22, 32'h0000_2001, "second limit event taken while one is pending");
    ev_ready_mode = 1;
    cycles(40);
    check_events("merged limit events");
    ev_ready_mode = 2;

    // refill error stops the SRQ until software clears it
    m_expect[25][EV_ERROR]++;
    h_err_srq = 25;
    h_err_beat = 2;
    void'(post(25, 20));
    start = now;
    while (m_events[25][EV_ERROR] == 0 && now - start < 3000)
      @(posedge clk);
    check_events("refill error");
    wait_refill_idle(20);
    for (int k = 0; k < LANES; k++)
      lane_queue[k].push_back('{qpn: 25, exp_status: ST_ERROR, exp_abs: -1});
    wait_lanes_idle();
    ring_expect(12'h100 + 4 * 25, 32'h0000_2003, "SRQ stopped by a refill error");
    ring_read(12'h103 + 4 * 25, data);
    if (data[31:16] != data[15:0])
      fail($sformatf("SRQ 25 after the error: FI %0d, LI %0d, expected FI = LI", data[31:16], data[15:0]));
    $display("events: SRQ 25 stopped with LI %0d after an error in its third beat", data[15:0]);
    srq_ctrl(25, 1, 32, 1);
    ring_expect(12'h100 + 4 * 25, 32'h0000_2001, "error cleared");
    drain(25, 1);
    check_srq_regs(25, 1);

    // disable with a burst outstanding, then a new ring for the SRQ
    h_srq_lat[27] = 400;
    void'(post(27, 16));
    start = now;
    while (h_ar_count[27] == 0 && now - start < 2000)
      @(posedge clk);
    if (h_ar_count[27] == 0)
      fail("SRQ 27 issued no burst");
    begin
      logic [31:0] unused;
      ring_access(1, 12'h102 + 4 * 27, 32'h0000_0000, 2, unused);
    end
    srq_ctrl(27, 0, 32);
    if (h_out[27] || h_last_beat[27] < 0)
      fail("disable of SRQ 27 took effect with its burst outstanding");
    lane_queue[0].push_back('{qpn: 27, exp_status: ST_NOMAP, exp_abs: -1});
    wait_lanes_idle();
    h_srq_lat[27] = -1;
    new_ring(27, 2);
    write_context(27);
    srq_index(27, 16'h0100, 16'h0100);
    ring_expect(12'h103 + 4 * 27, 32'h0100_0100, "indices of a new ring");
    srq_ctrl(27, 1, 32);
    void'(post(27, 12));
    drain(27, 1);
    check_srq_regs(27, 1);

    // watermark 0 never refills, until a watermark is written
    srq_ctrl(29, 1, 0);
    begin
      int bursts;
      bursts = h_ar_count[29];
      void'(post(29, 8));
      cycles(300);
      if (h_ar_count[29] != bursts)
        fail("SRQ 29 refilled with WATERMARK 0");
    end
    srq_ctrl(29, 1, 32);
    drain(29, 1, 3000);

    // indices written with WQEs already posted, then enabled with no doorbell
    srq_ctrl(28, 0, 32);
    new_ring(28, 2);
    write_context(28);
    srq_index(28, 16'h0207, 16'h0201);
    setup_ring(28, 2);
    srq_ctrl(28, 1, 32);
    drain(28, 1, 3000);
    check_srq_regs(28, 1);

    ev_ready_mode = 1;
    drain(20, 10);
    cycles(40);
  endtask

  task automatic run_sleep();
    int start;
    logic [31:0] unused;
    bring_up();
    config_srqs(0, 8, 3, 24, 1);
    map_identity(0, 8);
    map_write(200, 1, 5);
    map_write(201, 1, 1);
    lane_enable(1);
    h_lat_min = 30;
    h_lat_max = 60;

    // SRQ 3 fully prefetched, half consumed
    void'(post(3, 20));
    wait_refill_idle(30);
    consume(3, 10);
    for (int k = 0; k < LANES; k++) begin
      lane_qps[k].delete();
      for (int q = 0; q < 8; q++)
        if (q != 3)
          lane_qps[k].push_back(q);
      lane_qps[k].push_back(200);
    end
    db_srqs.delete();
    for (int s = 0; s < 8; s++)
      if (s != 3)
        db_srqs.push_back(s);
    db_rate = 40;
    db_cap = 60;
    db_stream_on = 1;
    traffic_on = 1;
    cycles(600);

    // sleep in mid-traffic
    sleep_enter();
    traffic_on = 0;
    db_stream_on = 0;
    void'(post(0, 5));
    void'(post(6, 3));
    wait_doorbells();
    ring_expect(12'h002, 32'h0000_0000, "status while asleep");
    map_write(200, 1, 6);
    ring_expect(12'h800 + 200, 32'h0000_8006, "map written while asleep");
    ring_access(1, 12'h003, 32'd1, 2, unused);
    check_srq_regs(0, 0);
    srq_ctrl(3, 1, 20);
    cycles(200);
    sleep_exit();
    ring_expect(12'h002, 32'h0000_0001, "status after wake");

    // the prefetched SRQ refills from its consumer index with no doorbell
    drain(3, 1, 5000);
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 3; i++)
        lane_queue[k].push_back('{qpn: 200, exp_status: -1, exp_abs: -1});
    wait_lanes_idle();
    db_stream_on = 1;
    traffic_on = 1;
    cycles(600);

    // sleep again, and pulse rst_n while asleep
    sleep_enter();
    traffic_on = 0;
    db_stream_on = 0;
    wait_doorbells();
    map_write(201, 1, 2);
    #0.27 rst_n = 0;
    cycles(6);
    #0.52 rst_n = 1;
    start = now;
    cycles(4);
    while (!pm_sleep_ack && now - start < 200)
      @(posedge clk);
    if (!pm_sleep_ack)
      fail("pm_sleep_ack not raised again after rst_n while asleep");
    ring_expect(12'h002, 32'h0000_0000, "status asleep after rst_n");
    ring_expect(12'h102, 32'h0000_0000, "indices after rst_n");
    for (int s = 0; s < 8; s++) begin
      srq_ctrl(s, 1, 24);
      void'(post(s, 10));
    end
    wait_doorbells();
    cycles(100);
    sleep_exit();
    ring_expect(12'h002, 32'h0000_0001, "status after wake");
    lane_enable(1);

    // the wake after rst_n copied the map written while asleep
    for (int k = 0; k < LANES; k++) begin
      lane_queue[k].push_back('{qpn: 201, exp_status: -1, exp_abs: -1});
      lane_queue[k].push_back('{qpn: 200, exp_status: -1, exp_abs: -1});
    end
    wait_lanes_idle();
    for (int k = 0; k < LANES; k++) begin
      lane_qps[k].delete();
      for (int q = 0; q < 8; q++)
        lane_qps[k].push_back(q);
      lane_qps[k].push_back(200);
      lane_qps[k].push_back(201);
    end
    db_srqs.delete();
    for (int s = 0; s < 8; s++)
      db_srqs.push_back(s);
    db_stream_on = 1;
    traffic_on = 1;
    cycles(500);
    drain(0, 8);
    wait_refill_idle(20);
    for (int s = 0; s < 8; s += 2)
      check_srq_regs(s, 1);
  endtask

  // edges are numbered as the monitors number them: after this returns, now is the number of the
  // next rising edge, and stimulus set before the falling edge is taken there
  task automatic next_edge_mod4(int residue);
    do begin
      @(posedge clk);
      #0.05;
    end while (now % 4 != residue);
  endtask

  task automatic to_edge(int number);
    if (now > number)
      fail($sformatf("bench: edge %0d has passed, now at %0d", number, now));
    while (now < number) begin
      @(posedge clk);
      #0.05;
    end
  endtask

  // ring bytes from the edge-th rising edge of ring_clk after ring_rst_n rises
  task automatic ring_reset_frame(input int start_edge, input logic [63:0] frame, output int returned,
                                  output logic [63:0] back);
    while (ring_active || ring_requests.size() > 0)
      @(posedge ring_clk);
    ring_active = 1;
    ring_rx_q.delete();
    @(posedge ring_clk);
    #0.8 ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    #0.6 ring_rst_n = 1;
    repeat (start_edge - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    for (int b = 7; b >= 0; b--) begin
      ring_in_valid = 1;
      ring_in_data = frame[8 * b +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = '0;
    repeat (100) @(posedge ring_clk);
    returned = ring_rx_q.size();
    back = returned > 0 ? ring_rx_q[0] : '0;
    ring_rx_q.delete();
    ring_active = 0;
  endtask

  int first_edge;
  int open_seen;
  int rready_seen;
  bit held [LANES];

  task automatic run_resets();
    logic [63:0] back;
    int returned;
    int enable_done;
    bring_up();
    config_srqs(0, 16, 3, 24, 1);
    map_identity(0, 16);

    // lane 3 asks for QPs without a map entry, so it answers in every cycle up to the reset
    for (int q = 240; q < 244; q++)
      map_write(q, 0, 0);
    lane_enable(1);
    for (int w = 40; w < 43; w++)
      ring_write(12'h400 + 2 * w, 32'h0000_0000);
    h_lat_min = 20;
    h_lat_max = 60;
    h_interleave = 1;
    for (int k = 0; k < 3; k++)
      for (int q = 0; q < 16; q++)
        lane_qps[k].push_back(q);
    for (int q = 240; q < 244; q++)
      lane_qps[3].push_back(q);
    for (int s = 0; s < 16; s++)
      db_srqs.push_back(s);
    db_rate = 50;
    db_cap = 80;
    db_stream_on = 1;
    traffic_on = 1;
    cycles(800);

    // rst_n alone, with a ring write waiting on the clk side. A doorbell and a lane request are
    // issued in the first cycle after rst_n rises. The synchronized reset ends at the second edge and
    // db_ready rises at the third, so the doorbell is taken at the fourth. The request waits for the
    // wake and, with LANE_ENABLE written during it, is taken three edges after axi_rready is first seen
    // high.
    first_edge = -1;
    open_seen = -1;
    enable_done = -1;
    fork
      ring_write(12'h400 + 2 * 40, 32'h1234_5678);
      begin
        while (first_edge < 0)
          @(posedge clk);
        while (ring_active || ring_requests.size() > 0)
          @(posedge clk);
        ring_expect(12'h001, 32'h0000_0000, "LANE_ENABLE after rst_n");
        lane_enable(1);
        enable_done = now;
      end
      begin
        repeat (10) @(posedge ring_clk);
        #0.29 rst_n = 0;
        traffic_on = 0;
        db_stream_on = 0;
        cycles(6);
        #0.41 rst_n = 1;
        first_edge = now;
        void'(post(1, 5));
        lane_queue[0].push_back('{qpn: 1, exp_status: ST_NOMAP, exp_abs: -1});
        while (!axi_rready) begin
          @(posedge clk);
          #0.05;
        end
        open_seen = now;
      end
    join
    wait_lanes_idle();
    $display("resets: rst_n rose before edge %0d, the doorbell was taken at edge %0d, LANE_ENABLE written by edge %0d",
             first_edge, db_last_accept, enable_done);
    $display("resets: the clamps opened for edge %0d, lane 0 took the request issued at edge %0d at edge %0d",
             open_seen, first_edge, lane_take_edge[0]);
    if (db_last_accept != first_edge + 3)
      fail($sformatf("doorbell issued as rst_n rose before edge %0d taken at edge %0d, expected %0d", first_edge,
                     db_last_accept, first_edge + 3));
    if (enable_done >= open_seen)
      fail($sformatf("bench: LANE_ENABLE written at edge %0d, after the clamps opened at %0d", enable_done, open_seen));
    else if (lane_take_edge[0] != open_seen + 3)
      fail($sformatf("lane 0 took the request held over rst_n at edge %0d, the clamps opened for edge %0d", lane_take_edge[0],
                     open_seen));
    ring_expect(12'h400 + 2 * 40, 32'h1234_5678, "ring write met by rst_n");
    ring_expect(12'h100 + 4 * 3, 32'h0000_0000, "SRQ_CTRL after rst_n");
    ring_expect(12'h102 + 4 * 1, 32'h0005_0000, "doorbell taken after rst_n");
    ring_expect(12'h800 + 3, 32'h0000_8003, "QP map kept through rst_n");
    ring_expect(12'h400 + 2 * 3, context_word(3) & 64'hffff_ffff, "context kept through rst_n");
    for (int s = 0; s < 16; s++)
      srq_ctrl(s, 1, 24);
    for (int s = 0; s < 16; s++)
      void'(post(s, 20));
    lane_qps[3].delete();
    for (int q = 0; q < 16; q++)
      lane_qps[3].push_back(q);
    db_stream_on = 1;
    traffic_on = 1;
    cycles(600);

    // ring_rst_n alone, in the middle of a frame, clk traffic running
    fork
      begin
        logic [63:0] frame;
        bit got;
        frame = {8'd0, 8'h01, 8'h02 + 8'(4 * 2), 32'd0, 8'd0};
        ring_frame(frame, 200, back, got);
      end
      begin
        repeat (5) @(posedge ring_clk);
        #0.8 ring_rst_n = 0;
        repeat (4) @(posedge ring_clk);
        #0.6 ring_rst_n = 1;
      end
    join

    // a frame from the second ring_clk edge after ring_rst_n rises meets the node in reset and is
    // lost; one from the third edge is taken
    ring_reset_frame(2, {8'd0, 8'h84, 8'(2 * 42), 32'hcafe_0002, 8'd0}, returned, back);
    if (returned != 0)
      fail($sformatf("ring frame from the second edge after ring_rst_n returned as %016h", back));
    ring_expect(12'h400 + 2 * 42, 32'h0000_0000, "frame from the second edge after ring_rst_n");
    ring_reset_frame(3, {8'd0, 8'h84, 8'(2 * 41), 32'hcafe_0001, 8'd0}, returned, back);
    if (returned != 1 || back != {8'd255, 8'h84, 8'(2 * 41), 32'hcafe_0001, 8'd1})
      fail($sformatf("ring frame from the third edge after ring_rst_n: %0d returned, first %016h", returned, back));
    ring_expect(12'h400 + 2 * 41, 32'hcafe_0001, "frame from the third edge after ring_rst_n");
    ring_expect(12'h000, id_word(), "ID after ring reset");
    $display("resets: ring frames from the second and third ring_clk edges after ring_rst_n: dropped, taken");
    cycles(300);

    // the partition reset alone, through a sleep and wake in mid-traffic. The partition's reset is
    // released 19 edges after the request falls and reaches its logic an edge later, so a doorbell
    // and a lane request are issued for the 21st edge. The clamps open 384 edges after the release.
    sleep_enter();
    traffic_on = 0;
    db_stream_on = 0;
    wait_doorbells();
    cycles(20);
    while (ring_active || ring_requests.size() > 0)
      @(posedge clk);
    @(posedge clk);
    #0.43 pm_sleep_req = 0;
    clamp_expect = 0;
    first_edge = now;
    to_edge(first_edge + 20);
    void'(post(4, 3));
    lane_queue[3].push_back('{qpn: 2, exp_status: -1, exp_abs: -1});
    for (int k = 0; k < LANES; k++) begin
      held[k] = lane_present[k] || k == 3;
      lane_first_take[k] = -1;
    end
    open_seen = -1;
    rready_seen = -1;
    while (open_seen < 0 || rready_seen < 0) begin
      @(posedge clk);
      #0.05;
      if (!pm_sleep_ack && open_seen < 0)
        open_seen = now;
      if (axi_rready && rready_seen < 0)
        rready_seen = now;
    end
    wait_lanes_idle();
    $display("resets: pm_sleep_req fell before edge %0d; the doorbell and the lane 3 request issued for edge %0d were taken at %0d and %0d",
             first_edge, first_edge + 20, db_last_accept, lane_take_edge[3]);
    $display("resets: pm_sleep_ack fell for edge %0d, axi_rready rose for edge %0d, lanes holding a request took it at %0d %0d %0d %0d",
             open_seen, rready_seen, lane_first_take[0], lane_first_take[1], lane_first_take[2], lane_first_take[3]);
    if (db_last_accept != first_edge + 20)
      fail($sformatf("doorbell issued for edge %0d during the wake taken at edge %0d", first_edge + 20, db_last_accept));
    if (open_seen != first_edge + 403 || rready_seen != open_seen)
      fail($sformatf("wake: pm_sleep_ack fell for edge %0d and axi_rready rose for %0d, expected both at %0d", open_seen,
                     rready_seen, first_edge + 403));
    for (int k = 0; k < LANES; k++)
      if (held[k] && lane_first_take[k] != open_seen + 3)
        fail($sformatf("lane %0d took its first request after the wake at edge %0d, the clamps opened for edge %0d", k,
                       lane_first_take[k], open_seen));
    db_stream_on = 1;
    traffic_on = 1;
    cycles(300);
    drain(0, 16);
    wait_refill_idle(20);
    for (int s = 0; s < 16; s += 3)
      check_srq_regs(s, 1);
    reset_bypass();
    rst_n_between_edges();
    ring_reset_cuts();
  endtask

  // test_mode bypasses both reset synchronizers, so each domain leaves reset at its pin
  task automatic reset_bypass();
    logic [63:0] frame;
    int returned;
    int release_edge;
    int bursts;
    #0.2 test_mode = 1;
    cycles(4);

    // a frame whose first byte meets the first ring_clk edge after ring_rst_n rises
    while (ring_active || ring_requests.size() > 0)
      @(posedge ring_clk);
    ring_active = 1;
    ring_rx_q.delete();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (3) @(negedge ring_clk);
    #0.5 ring_rst_n = 1;
    frame = {8'd0, 8'h00, 8'h00, 32'd0, 8'd0};
    for (int b = 7; b >= 0; b--) begin
      ring_in_valid = 1;
      ring_in_data = frame[8 * b +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = '0;
    repeat (100) @(posedge ring_clk);
    returned = ring_rx_q.size();
    if (returned != 1 || ring_rx_q[0] != {8'd255, 8'h00, 8'h00, id_word(), 8'd1})
      fail($sformatf("test_mode: frame on the first ring_clk edge after ring_rst_n, %0d returned, first %016h",
                     returned, returned > 0 ? ring_rx_q[0] : 64'd0));
    ring_rx_q.delete();
    ring_active = 0;

    // rst_n low for two edges from the edge after the last beat of a failing burst, with the lanes
    // already stopped. In test mode the partition takes rst_n at the same edge as the top, and the
    // landing of that beat, an error, must not reach the index file once its reset has ended.
    h_lat_min = 150;
    h_lat_max = 150;
    h_interleave = 0;
    h_err_srq = 5;
    h_err_beat = 15;
    bursts = h_ar_count[5];
    void'(post(5, 24));
    wait_burst(5, bursts, 200);
    lane_enable(0);
    while (h_out[5]) begin
      @(posedge clk);
      #0.05;
    end
    #0.24 rst_n = 0;
    repeat (2) @(posedge clk);
    #0.41 rst_n = 1;
    cycles(60);
    check_events("test_mode: rst_n after an error beat");
    ring_expect(12'h102 + 4 * 5, 32'd0, "test_mode: SRQ_INDEX after rst_n");
    ring_expect(12'h103 + 4 * 5, 32'd0, "test_mode: SRQ_FETCH after rst_n");
    wait_awake();
    lane_enable(1);

    // rst_n low at a single edge while the lanes are enabled; the partition follows it, and no lane is
    // ready after it, since LANE_ENABLE is 0 again
    ring_expect(12'h001, 32'h0000_0001, "LANE_ENABLE before a one-edge rst_n");
    @(posedge clk);
    #0.29 rst_n = 0;
    @(posedge clk);
    #0.41 rst_n = 1;
    cycles(40);
    wait_awake();

    // a doorbell on the first edge after rst_n rises
    #0.29 rst_n = 0;
    cycles(4);
    void'(post(1, 2));
    #0.41 rst_n = 1;
    release_edge = now + 1;
    while (doorbell_queue.size() > 0 && now < release_edge + 20)
      @(posedge clk);
    if (db_last_accept < release_edge || db_last_accept > release_edge + 1)
      fail($sformatf("test_mode: doorbell held over rst_n accepted at edge %0d, rst_n rose before edge %0d",
                     db_last_accept, release_edge));
    wait_awake();
    ring_expect(12'h102 + 4 * 1, 32'h0002_0000, "doorbell taken in test_mode after rst_n");

    // rst_n at a single edge while the landing of a failing last beat is in the refill engine, one
    // trial and one SRQ for each edge from the beat register to the landing register. An error
    // landing is used because the wake's FI = LI = CI would hide a good one. Nothing may land after
    // the reset.
    for (int stage = 1; stage <= 4; stage++) begin
      int s;
      int beat_edge;
      s = 5 + stage;
      srq_ctrl(s, 1, 24);
      lane_enable(1);
      h_err_srq = s;
      h_err_beat = 15;
      bursts = h_ar_count[s];
      void'(post(s, 24));
      wait_burst(s, bursts, 400);
      while (h_out[s]) begin
        @(posedge clk);
        #0.05;
      end
      beat_edge = now;
      repeat (stage - 1) @(posedge clk);
      #0.24 rst_n = 0;
      @(posedge clk);
      #0.41 rst_n = 1;
      $display("resets: test_mode, SRQ %0d's failing last beat taken at edge %0d, rst_n low at edge %0d alone", s,
               beat_edge, now);
      cycles(60);
      check_events($sformatf("test_mode: rst_n %0d edges after an error beat", stage));
      ring_expect(12'h100 + 4 * s, 32'd0, $sformatf("test_mode: SRQ_CTRL after rst_n %0d edges after an error beat", stage));
      ring_expect(12'h102 + 4 * s, 32'd0, $sformatf("test_mode: SRQ_INDEX after rst_n %0d edges after an error beat", stage));
      ring_expect(12'h103 + 4 * s, 32'd0, $sformatf("test_mode: SRQ_FETCH after rst_n %0d edges after an error beat", stage));
      wait_awake();
    end
    #0.2 test_mode = 0;
    cycles(4);
  endtask

  // rst_n asserted between two clk edges while all four lanes and a doorbell are held valid. The
  // lanes keep presenting through the reset, so that a ready left high at the next edge takes a request.
  task automatic rst_n_between_edges();
    h_lat_min = 20;
    h_lat_max = 60;
    h_interleave = 1;
    for (int trial = 0; trial < 6; trial++) begin
      real delay;
      delay = 0.1 + trial * (period_ns - 0.25) / 5.0;
      setup_ring(0, 3);
      setup_ring(1, 3);
      write_context(0);
      write_context(1);
      srq_ctrl(0, 1, 24);
      srq_ctrl(1, 1, 24);
      map_write(0, 1, 0);
      qp_of[0] = 0;
      lane_enable(1);
      void'(post(0, 20));
      wait_refill_idle(20);
      for (int i = 0; i < 100 && req_ready != 4'hf; i++)
        @(posedge clk);
      if (req_ready != 4'hf)
        fail($sformatf("bench: lanes ready %b before rst_n %0.2f ns after an edge", req_ready, delay));

      // requests presented from the next falling edge, a doorbell from the one after
      @(posedge clk);
      #0.05;
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 3; i++)
          lane_queue[k].push_back('{qpn: 0, exp_status: -1, exp_abs: -1});
      lanes_through_reset = 1;
      @(posedge clk);
      #0.05;
      void'(post(1, 2));
      #(delay - 0.05) rst_n = 0;
      #(period_ns - delay - 0.02);
      if (req_valid != 4'hf || !db_valid)
        fail($sformatf("bench: lanes valid %b and db_valid %b at the edge after rst_n", req_valid, db_valid));
      if (req_ready != 4'h0 || db_ready || axi_rready)
        fail($sformatf("rst_n asserted %0.0f ps after a clk edge, requests and a doorbell held valid: at the next edge lane ready %b, db_ready %b, axi_rready %b, expected all 0",
                       delay * 1000.0, req_ready, db_ready, axi_rready));
      @(posedge clk);
      lanes_through_reset = 0;
      cycles(4);
      #0.41 rst_n = 1;
      wait_awake();
    end
    $display("resets: rst_n asserted 100 to %0.0f ps after a clk edge in six trials, lanes and doorbell held valid",
             (period_ns - 0.15) * 1000.0);
  endtask

  // A frame is sent whose access waits on the clk side, ring_rst_n cuts it, and a second frame is
  // sent from the third ring_clk edge after the release. Replies are gathered until the first one
  // returns or the time-out in ring_clk cycles passes.
  task automatic ring_cut(input logic [63:0] held_frame, input int hold_cycles, input int low_cycles,
                          input logic [63:0] next_frame, input int timeout, output int returned,
                          output logic [63:0] back);
    while (ring_active || ring_requests.size() > 0)
      @(posedge ring_clk);
    ring_active = 1;
    ring_rx_q.delete();
    @(negedge ring_clk);
    for (int b = 7; b >= 0; b--) begin
      ring_in_valid = 1;
      ring_in_data = held_frame[8 * b +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = '0;
    cycles(hold_cycles);

    @(posedge ring_clk);
    #0.8 ring_rst_n = 0;
    cycles(low_cycles);
    @(posedge ring_clk);
    #0.6 ring_rst_n = 1;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    for (int b = 7; b >= 0; b--) begin
      ring_in_valid = 1;
      ring_in_data = next_frame[8 * b +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = '0;

    for (int t = 0; t < timeout && ring_rx_q.size() == 0; t++)
      @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);
    returned = ring_rx_q.size();
    back = returned > 0 ? ring_rx_q[0] : '0;
    ring_rx_q.delete();
    ring_active = 0;
  endtask

  function automatic void cut_reply(string what, int returned, logic [63:0] back, logic [63:0] expected);
    if (returned != 1 || back != expected)
      fail($sformatf("%s: %0d replies, first %016h, expected %016h", what, returned, back, expected));
  endfunction

  // ring_rst_n cuts accesses that wait on the clk side for a burst, for the wake's map copy and for BIST
  task automatic ring_reset_cuts();
    logic [63:0] id_frame;
    logic [63:0] back;
    logic [31:0] data;
    int returned;
    int bursts;
    id_frame = {8'd0, 8'h00, 8'h00, 32'hffff_ffff, 8'd0};
    h_lat_min = 20;
    h_lat_max = 60;
    setup_ring(1, 2);
    write_context(1);
    map_write(1, 1, 1);
    map_write(200, 0, 0);
    lane_enable(1);

    // SRQ_CTRL write clearing ENABLE, held by a burst of SRQ 1 that the host keeps back
    for (int round = 0; round < 2; round++) begin
      int hold;
      int release_after;
      hold = round == 0 ? 100 : 200;
      release_after = round == 0 ? 200 : 100;
      srq_ctrl(1, 1, 32);
      h_hold[1] = 1;
      bursts = h_ar_count[1];
      void'(post(1, 3));
      wait_burst(1, bursts, 400);
      m_loose[1] = 1;
      fork
        ring_cut({8'd0, 8'h81, 8'h04, 32'h0000_2000, 8'd0}, hold, round == 0 ? 10 : 30,
                 round == 0 ? {8'd0, 8'h88, 8'hc8, 32'h0000_8001, 8'd0} : id_frame, 600, returned, back);
        begin
          wait (!ring_rst_n);
          wait (ring_rst_n);
          cycles(44 + release_after);
          h_hold[1] = 0;
        end
      join
      m_loose[1] = 0;
      if (round == 0) begin
        cut_reply("QP_MAP write after ring_rst_n cut an SRQ_CTRL write held by a burst", returned, back,
                  {8'd255, 8'h88, 8'hc8, 32'h0000_8001, 8'd1});
        ring_expect(12'h800 + 200, 32'h0000_8001, "QP_MAP write after ring_rst_n cut an SRQ_CTRL write held by a burst");
        mp_valid[200] = 1;
        mp_srq[200] = 1;
      end else begin
        cut_reply("ID read after ring_rst_n cut an SRQ_CTRL write held by a burst", returned, back,
                  {8'd255, 8'h00, 8'h00, id_word(), 8'd1});
      end
      ring_expect(12'h100 + 4 * 1, 32'h0000_2001, "SRQ_CTRL write held by a burst and cut by ring_rst_n");
    end
    wait_refill_idle(20);

    // QP_MAP write held by the wake's map copy
    map_write(201, 0, 0);
    map_write(202, 0, 0);
    sleep_enter();
    cycles(20);
    while (ring_active || ring_requests.size() > 0)
      @(posedge clk);
    #0.43 pm_sleep_req = 0;
    clamp_expect = 0;
    ring_cut({8'd0, 8'h88, 8'hc9, 32'h0000_8002, 8'd0}, 100, 20, {8'd0, 8'h88, 8'hca, 32'h0000_8003, 8'd0}, 600,
             returned, back);
    wait_awake();
    cut_reply("QP_MAP write after ring_rst_n cut a map write held by the wake copy", returned, back,
              {8'd255, 8'h88, 8'hca, 32'h0000_8003, 8'd1});
    ring_expect(12'h800 + 201, 32'h0000_0000, "QP_MAP write held by the wake copy and cut by ring_rst_n");
    ring_expect(12'h800 + 202, 32'h0000_8003, "QP_MAP write after ring_rst_n cut a map write held by the wake copy");
    mp_valid[202] = 1;
    mp_srq[202] = 3;
    wait_refill_idle(20);

    // CONTEXT_LO read held by BIST, one BIST for each round
    for (int round = 0; round < 2; round++) begin
      int start;
      m_lane_state = 2;
      ring_write(12'h003, 32'd1);
      m_lane_state = 0;
      h_no_ar = 1;
      data = '0;
      for (int i = 0; i < 40 && !data[1]; i++)
        ring_read(12'h002, data);
      if (!data[1])
        fail($sformatf("bench: BIST_BUSY not seen before the cut read, STATUS %08h", data));
      ring_cut({8'd0, 8'h04, 8'h06, 32'hffff_ffff, 8'd0}, 150, 20,
               round == 0 ? {8'd0, 8'h81, 8'h08, 32'h0000_0500, 8'd0} : id_frame, 1000, returned, back);
      if (round == 0)
        cut_reply("SRQ_CTRL write after ring_rst_n cut a context read held by BIST", returned, back,
                  {8'd255, 8'h81, 8'h08, 32'h0000_0500, 8'd1});
      else
        cut_reply("ID read after ring_rst_n cut a context read held by BIST", returned, back,
                  {8'd255, 8'h00, 8'h00, id_word(), 8'd1});
      start = now;
      do
        ring_read(12'h002, data);
      while (!(data[2] && !data[1]) && now - start < 10000);
      if (!(data[2] && !data[1]))
        fail($sformatf("BIST did not finish after a cut context read, STATUS %08h", data));
      for (int s = 0; s < SRQS; s++)
        fetch_reset(s, abs_ci(s));
      if (round == 0)
        ring_expect(12'h100 + 4 * 2, 32'h0000_0500, "SRQ_CTRL write after ring_rst_n cut a context read held by BIST");
    end
    $display("resets: ring_rst_n cut accesses held by a burst, by the wake copy and by BIST");
  endtask

  // SRQ numbers at or above the count name no SRQ
  task automatic absent_srqs();
    logic [31:0] unused;
    int ars;
    if (srq_count == SRQS) begin
      $display("ring: every SRQ number names an SRQ at a count of %0d", srq_count);
      return;
    end

    // registers and context words answer status 2, at both ends of the range in full
    for (int s = srq_count; s < SRQS; s++) begin
      ring_access(1, 12'h100 + 4 * s, 32'h0000_2001, 2, unused);
      ring_access(0, 12'h102 + 4 * s, 32'd0, 2, unused);
      ring_access(1, 12'h400 + 2 * s, 32'h1234_5678, 2, unused);
      ring_access(0, 12'h401 + 2 * s, 32'd0, 2, unused);
      if (s == srq_count || s == SRQS - 1) begin
        ring_access(0, 12'h100 + 4 * s, 32'd0, 2, unused);
        ring_access(1, 12'h101 + 4 * s, 32'd1, 2, unused);
        ring_access(0, 12'h101 + 4 * s, 32'd0, 2, unused);
        ring_access(1, 12'h102 + 4 * s, 32'h0010_0000, 2, unused);
        ring_access(1, 12'h103 + 4 * s, 32'd0, 2, unused);
        ring_access(0, 12'h103 + 4 * s, 32'd0, 2, unused);
        ring_access(0, 12'h400 + 2 * s, 32'd0, 2, unused);
        ring_access(1, 12'h401 + 2 * s, 32'd0, 2, unused);
      end
    end

    // doorbells are taken and ignored, and mapped QPs answer NOMAP
    ars = h_ar_total;
    for (int s = srq_count; s < SRQS; s++) begin
      map_write(176 + s, 1, s);
      doorbell_queue.push_back('{srq: s, pi: 16 + s});
    end
    wait_doorbells();
    for (int s = srq_count; s < SRQS; s++) begin
      ring_expect(12'h800 + 176 + s, {16'd0, 1'b1, 9'd0, 6'(s)}, "QP mapped beyond the SRQ count");
      for (int k = 0; k < LANES; k++)
        lane_queue[k].push_back('{qpn: 176 + s, exp_status: ST_NOMAP, exp_abs: -1});
    end
    wait_lanes_idle();
    cycles(50);
    if (h_ar_total != ars)
      fail("refill read issued after doorbells for SRQ numbers beyond the count");
    $display("ring: SRQ numbers %0d to %0d checked as absent", srq_count, SRQS - 1);
  endtask

  task automatic run_ring();
    logic [63:0] back;
    bit got;
    logic [31:0] unused;
    int writes;
    int asleep_writes;
    int waking_writes;
    int no_register [8];
    no_register = '{12'h004, 12'h0ff, 12'h200, 12'h3ff, 12'h480, 12'h7ff, 12'h900, 12'hfff};
    bring_up();

    // reset values
    ring_expect(12'h000, id_word(), "ID");
    ring_expect(12'h001, 32'h0000_0000, "CONTROL after reset");
    ring_expect(12'h002, 32'h0000_0001, "STATUS after reset");
    ring_expect(12'h100 + 4 * 9, 32'd0, "SRQ_CTRL after reset");
    ring_expect(12'h101 + 4 * 9, 32'd0, "SRQ_LIMIT after reset");
    ring_expect(12'h102 + 4 * 9, 32'd0, "SRQ_INDEX after reset");
    ring_expect(12'h103 + 4 * 9, 32'd0, "SRQ_FETCH after reset");

    // writes that are not allowed, and addresses with no register
    ring_access(1, 12'h000, 32'hffff_ffff, 2, unused);
    ring_access(1, 12'h002, 32'hffff_ffff, 2, unused);
    ring_access(1, 12'h103 + 4 * 9, 32'h0001_0001, 2, unused);
    ring_expect(12'h000, id_word(), "ID after a write");
    for (int i = 0; i < 8; i++) begin
      int addr;
      addr = no_register[i];
      ring_access(0, addr, 32'd0, 2, unused);
      ring_access(1, addr, 32'h5a5a_5a5a, 2, unused);
    end

    // every kind of register
    m_lane_state = 2;
    ring_write(12'h001, 32'hffff_ffff);
    m_lane_state = 1;
    ring_expect(12'h001, 32'h0000_0001, "CONTROL");
    lane_enable(0);
    ring_expect(12'h001, 32'h0000_0000, "CONTROL");
    ring_write(12'h100 + 4 * 9, 32'h0000_1400);
    ring_expect(12'h100 + 4 * 9, 32'h0000_1400, "SRQ_CTRL watermark");
    ring_write(12'h100 + 4 * 9, 32'hffff_fffe);
    ring_expect(12'h100 + 4 * 9, 32'h0000_3f00, "SRQ_CTRL fields");
    ring_write(12'h101 + 4 * 9, 32'habcd_0005);
    ring_expect(12'h101 + 4 * 9, 32'h0000_0005, "SRQ_LIMIT");
    ring_expect(12'h100 + 4 * 9, 32'h0001_3f00, "LIMIT_ARMED");
    ring_write(12'h102 + 4 * 9, 32'h1234_1230);
    srq_epoch(9, 16'h1230, 4);
    ring_expect(12'h102 + 4 * 9, 32'h1234_1230, "SRQ_INDEX");
    ring_expect(12'h103 + 4 * 9, 32'h1230_1230, "SRQ_FETCH after SRQ_INDEX");
    ring_expect(12'h100 + 4 * 9, 32'h0000_3f00, "SRQ_INDEX disarms the limit");
    ring_write(12'h400 + 2 * 9, 32'ha5a5_5a5a);
    ring_write(12'h401 + 2 * 9, 32'h0000_1234);
    ring_expect(12'h400 + 2 * 9, 32'ha5a5_5a5a, "CONTEXT_LO");
    ring_expect(12'h401 + 2 * 9, 32'h0000_1234, "CONTEXT_HI");
    ring_write(12'h400 + 2 * (srq_count - 1), 32'h0f0f_f0f0);
    ring_write(12'h401 + 2 * (srq_count - 1), 32'h07ff_ffff);
    ring_expect(12'h400 + 2 * (srq_count - 1), 32'h0f0f_f0f0, "CONTEXT_LO of the last SRQ");
    ring_expect(12'h401 + 2 * (srq_count - 1), 32'h07ff_ffff, "CONTEXT_HI of the last SRQ");
    ring_write(12'h100 + 4 * (srq_count - 1), 32'h0000_0500);
    ring_expect(12'h100 + 4 * (srq_count - 1), 32'h0000_0500, "SRQ_CTRL of the last SRQ");
    ring_write(12'h800 + 255, 32'hffff_ffff);
    ring_expect(12'h800 + 255, 32'h0000_803f, "QP_MAP fields");
    ring_write(12'h800 + 255, 32'h0000_0000);
    ring_expect(12'h800 + 255, 32'h0000_0000, "QP_MAP cleared");
    ring_write(12'h003, 32'h0000_0000);

    // frames for other nodes pass through untouched
    begin
      logic [63:0] frame;
      frame = {8'd1, 8'h80, 8'h01, 32'h0000_0001, 8'd0};
      ring_frame(frame, ring_timeout, back, got);
      if (!got || back != {8'd0, frame[55:0]})
        fail($sformatf("frame with hop count 1 returned as %016h", back));
      frame = {8'd200, 8'h00, 8'h00, 32'h1357_9bdf, 8'd0};
      ring_frame(frame, ring_timeout, back, got);
      if (!got || back != {8'd199, frame[55:0]})
        fail($sformatf("frame with hop count 200 returned as %016h", back));
    end
    ring_expect(12'h001, 32'h0000_0000, "CONTROL after a frame for another node");

    // a frame cut short is dropped, and a frame behind one in progress is dropped
    begin
      int returned;
      ring_write(12'h400 + 2 * 44, 32'h0000_0000);
      ring_write(12'h400 + 2 * 45, 32'h0000_0000);
      ring_raw({8'd0, 8'h84, 8'(2 * 44), 32'h1111_1111, 8'd0}, 5, 64'd0, 0, returned, back);
      if (returned != 0)
        fail($sformatf("a frame of five bytes returned as %016h", back));
      ring_raw({8'd0, 8'h84, 8'(2 * 44), 32'h2222_2222, 8'd0}, 8, {8'd0, 8'h84, 8'(2 * 45), 32'h3333_3333, 8'd0}, 8,
               returned, back);
      if (returned != 1 || back != {8'd255, 8'h84, 8'(2 * 44), 32'h2222_2222, 8'd1})
        fail($sformatf("two frames back to back: %0d returned, first %016h", returned, back));
      ring_expect(12'h400 + 2 * 44, 32'h2222_2222, "frame ahead of a dropped frame");
      ring_expect(12'h400 + 2 * 45, 32'h0000_0000, "frame dropped behind one in progress");
    end

    // SRQ 9 serves the indices written above
    setup_ring(9, 2);
    write_context(9);
    srq_ctrl(9, 1, 32);
    ring_access(1, 12'h102 + 4 * 9, 32'h0000_0000, 2, unused);
    ring_expect(12'h102 + 4 * 9, 32'h1234_1230, "SRQ_INDEX write refused while enabled");
    map_write(9, 1, 9);
    lane_enable(1);
    wait_refill_idle(30);
    for (int i = 0; i < 4; i++)
      lane_queue[i].push_back('{qpn: 9, exp_status: ST_OK, exp_abs: 16'h1230 + i});
    wait_lanes_idle();
    void'(post(9, 6));
    drain(9, 1);

    // reads of BIST and CONTROL write nothing
    ring_expect(12'h003, 32'h0000_0000, "BIST read");
    ring_expect(12'h001, 32'h0000_0001, "CONTROL after a read of BIST");
    ring_expect(12'h002, 32'h0000_0001, "STATUS after a read of BIST");
    ring_access(0, 12'h001, 32'h0000_0000, 1, unused);
    ring_expect(12'h001, 32'h0000_0001, "CONTROL after a read that carried 0");

    // limit and indices of every other SRQ, disabled, with each posted bit both ways
    for (int s = 0; s < srq_count; s++) begin
      int ci;
      int posted;
      if (s == 9)
        continue;
      ci = (s * 1031 + 5) & 16'hffff;
      posted = ((s * 16'h9e37) ^ 16'h5a5a) & 16'hffff;
      ring_write(12'h102 + 4 * s, {16'(ci + posted), 16'(ci)});
      srq_epoch(s, ci, posted);
      ring_write(12'h101 + 4 * s, 32'(s * 257 + 3));
    end
    absent_srqs();
    for (int s = 0; s < srq_count; s++) begin
      int ci;
      int posted;
      if (s == 9)
        continue;
      ring_expect(12'h101 + 4 * s, 32'(s * 257 + 3), "SRQ_LIMIT of every SRQ");
      ring_expect(12'h102 + 4 * s, {16'(abs_pi(s)), 16'(abs_ci(s))}, "SRQ_INDEX of every SRQ");
      ci = ~abs_ci(s) & 16'hffff;
      posted = ~m_posted[s] & 16'hffff;
      ring_write(12'h102 + 4 * s, {16'(ci + posted), 16'(ci)});
      srq_epoch(s, ci, posted);
      ring_expect(12'h102 + 4 * s, {16'(abs_pi(s)), 16'(abs_ci(s))}, "SRQ_INDEX of every SRQ, inverted");
      ring_expect(12'h103 + 4 * s, {16'(abs_ci(s)), 16'(abs_ci(s))}, "SRQ_FETCH of every SRQ");
    end
    for (int s = 0; s < 8; s++)
      srq_index(s, 0, 0);

    // map writes streamed across the wake copy
    config_srqs(0, 8, 2, 32, 1);
    map_identity(0, 8);
    for (int s = 0; s < 8; s++)
      void'(post(s, 100));
    for (int q = 100; q < 116; q++)
      map_write(q, 1, q % 8);
    wait_refill_idle(30);
    writes = 0;
    asleep_writes = 0;
    waking_writes = 0;
    for (int iter = 0; iter < 24; iter++) begin
      int first;
      int offset;
      offset = 4 * iter - 12;
      sleep_enter();
      cycles(20);
      first = writes;
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge ring_clk);
          sleep_exit();
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge ring_clk);
          forever begin
            bit last;
            int q;
            last = !pm_sleep_req && !pm_sleep_ack;
            if (pm_sleep_req)
              asleep_writes++;
            else if (pm_sleep_ack)
              waking_writes++;
            q = 100 + writes % 16;
            map_write(q, (writes % 5) != 4, (writes * 3 + iter) % 8);
            writes++;
            if (last)
              break;
          end
        end
      join
      for (int w = first; w < writes; w++)
        for (int k = 0; k < LANES; k++)
          lane_queue[k].push_back('{qpn: 100 + w % 16, exp_status: -1, exp_abs: -1});
      wait_lanes_idle();
      for (int w = first; w < writes; w++)
        ring_expect(12'h800 + 100 + w % 16, {16'd0, mp_valid[100 + w % 16], 9'd0, 6'(mp_srq[100 + w % 16])},
                    "map written across the wake copy");
    end
    $display("ring: %0d map writes across 24 wakes, %0d sent asleep, %0d sent during the wake", writes,
             asleep_writes, waking_writes);
    drain(0, 8);
  endtask

  task automatic run_bist();
    logic [31:0] data;
    int start;
    bit busy_seen;
    bring_up();
    config_srqs(0, 16, 3, 24, 1);
    map_identity(0, 16);
    for (int q = 64; q < 80; q++)
      map_write(q, 1, (q * 3) % 16);
    lane_enable(1);
    h_lat_min = 20;
    h_lat_max = 40;
    for (int s = 0; s < 16; s++)
      void'(post(s, 40));
    for (int k = 0; k < LANES; k++) begin
      for (int q = 0; q < 16; q++)
        lane_qps[k].push_back(q);
      for (int q = 64; q < 80; q++)
        lane_qps[k].push_back(q);
    end
    for (int s = 0; s < 16; s++)
      db_srqs.push_back(s);
    db_rate = 40;
    db_cap = 80;
    db_stream_on = 1;
    traffic_on = 1;
    cycles(600);

    // start in mid-traffic
    m_lane_state = 2;
    ring_write(12'h003, 32'd1);
    m_lane_state = 0;
    ring_expect(12'h001, 32'h0000_0000, "LANE_ENABLE cleared by BIST");
    busy_seen = 0;
    data = '0;
    start = now;
    while (now - start < 40000) begin
      ring_read(12'h002, data);
      if (data[1])
        busy_seen = 1;
      if (data[2] && !data[1])
        break;
    end
    if (!(data[2] && !data[1]))
      fail($sformatf("BIST did not finish, STATUS %08h", data));
    if (data[3])
      fail("BIST reports a failing RAM");
    if (!busy_seen)
      $display("bist: BIST_BUSY not seen by polling");
    $display("bist: done after %0d cycles", now - start);
    h_no_ar = 1;
    if (lane_busy() > 0)
      fail("BIST finished with lane requests unanswered");
    if (refill_busy())
      fail("BIST finished with a burst outstanding");
    for (int s = 0; s < SRQS; s++)
      fetch_reset(s, abs_ci(s));

    // reload while doorbells continue, then resume
    for (int s = 0; s < 16; s++)
      write_context(s);
    map_identity(0, 16);
    for (int q = 64; q < 80; q++)
      map_write(q, 1, (q * 3) % 16);
    check_srq_regs(3, 0);
    ring_expect(12'h103 + 4 * 3, {16'(abs_ci(3)), 16'(abs_ci(3))}, "fetch and landed indices after BIST");
    h_no_ar = 0;
    lane_enable(1);
    cycles(800);
    drain(0, 16);
    wait_refill_idle(20);
    for (int s = 0; s < 16; s += 3)
      check_srq_regs(s, 1);
    ring_expect(12'h002, 32'h0000_0005, "BIST result held");
    bist_sleep_timing();
    bist_done_cleared();
    bist_sleep_sweep();
  endtask

  // A sleep requested during BIST is served when BIST ends. The power controller leaves its working
  // state at the edge that performs the BIST write, and the lanes' ready falls three edges later. The
  // drain ends 16 edges after that performing edge, pf_mbist starts two edges later, March C- takes
  // 2,560 edges and its compare pipeline two more, the power controller leaves BIST the edge after
  // done, and the sleep drain takes 17 edges from there. pm_sleep_ack therefore rises 2,595 edges
  // after ready falls. This BIST follows the first with no reset between them.
  task automatic bist_sleep_timing();
    int ready_low;
    int ack_high;
    wait_refill_idle(20);
    if (!req_ready[0])
      fail("bench: lane 0 not ready before the second BIST");
    ready_low = -1;
    ack_high = -1;
    m_lane_state = 2;
    fork
      ring_write(12'h003, 32'd1);
      begin
        while (req_ready[0]) begin
          @(posedge clk);
          #0.05;
        end
        ready_low = now;
        #0.3 pm_sleep_req = 1;
        while (!pm_sleep_ack && now < ready_low + 6000) begin
          @(posedge clk);
          #0.05;
        end
        ack_high = now;
      end
    join
    m_lane_state = 0;
    h_no_ar = 1;
    clamp_expect = 1;
    for (int s = 0; s < SRQS; s++)
      fetch_reset(s, abs_ci(s));
    $display("bist: lanes not ready from edge %0d, pm_sleep_ack high from edge %0d", ready_low, ack_high);
    if (ack_high - ready_low != 2595)
      fail($sformatf("bist: sleep acknowledged %0d edges after the lanes dropped ready for BIST, expected 2595",
                     ack_high - ready_low));
    ring_expect(12'h002, 32'h0000_0004, "STATUS asleep after a second BIST with no reset since the first");
    sleep_exit();
    for (int s = 0; s < 16; s++)
      write_context(s);
    map_identity(0, 16);
    h_no_ar = 0;
    lane_enable(1);
    for (int s = 0; s < 16; s++)
      void'(post(s, 6));
    drain(0, 16);
    wait_refill_idle(20);
    for (int s = 0; s < 16; s += 5)
      check_srq_regs(s, 1);
  endtask

  // From the write that starts a BIST until that BIST ends, STATUS reads BIST_DONE and BIST_FAIL 0.
  // A burst of SRQ 1 held by the host keeps the drain open while software polls as the integration
  // manual says, and the context it writes after the poll must outlast the BIST.
  task automatic bist_done_cleared();
    logic [31:0] data;
    int bursts;
    int start;
    int reads;
    bit drain_seen;
    ring_expect(12'h002, 32'h0000_0005, "STATUS before a third BIST");
    h_hold[1] = 1;
    bursts = h_ar_count[1];
    void'(post(1, 5));
    wait_burst(1, bursts, 400);
    m_lane_state = 2;
    ring_write(12'h003, 32'd1);
    m_lane_state = 0;
    reads = 0;
    drain_seen = 0;
    fork
      begin
        cycles(200);
        h_hold[1] = 0;
      end
      begin
        start = now;
        do begin
          ring_read(12'h002, data);
          reads++;
          if (data[3:2] != 2'b00 && (h_hold[1] || reads == 1) && !drain_seen) begin
            drain_seen = 1;
            fail($sformatf("STATUS reads %08h in read %0d after the write that starts a BIST, with the drain waiting on a held burst; expected BIST_DONE and BIST_FAIL 0",
                           data, reads));
          end
        end while (!data[2] && now - start < 10000);
        if (!data[2])
          fail($sformatf("BIST_DONE not set by the third BIST, STATUS %08h", data));
        ring_write(12'h400 + 2 * 5, 32'h5a5a_0000);
      end
    join
    cycles(3000);
    start = now;
    do
      ring_read(12'h002, data);
    while (!(data[2] && !data[1]) && now - start < 10000);
    h_no_ar = 1;
    for (int s = 0; s < SRQS; s++)
      fetch_reset(s, abs_ci(s));
    $display("bist: third BIST, %0d STATUS reads until BIST_DONE", reads);
    ring_expect(12'h400 + 2 * 5, 32'h5a5a_0000, "CONTEXT_LO written once STATUS showed BIST_DONE");
  endtask

  // A sleep request swept over the edges around the decode of a BIST write. A start answered with
  // status 1 must run BIST, set BIST_DONE and serve the sleep after it, and a start answered with
  // status 2 must start nothing. The first start has no sleep request and gives the edge at which
  // lane ready falls, from which the sweep is placed.
  task automatic bist_sleep_sweep();
    logic [63:0] back;
    logic [31:0] data;
    bit got;
    int ready_fall;
    int started;
    int refused;
    ready_fall = -1;
    started = 0;
    refused = 0;
    for (int s = 0; s < 16; s++)
      srq_ctrl(s, 0, 24);
    h_no_ar = 1;
    for (int trial = -1; trial < 12; trial++) begin
      int push_edge;
      int ready_low;
      int ack_high;
      int sleep_edge;
      lane_enable(1);
      for (int i = 0; i < 100 && !req_ready[0]; i++)
        @(posedge clk);
      if (!req_ready[0])
        fail("bench: lane 0 not ready before a BIST start");
      while (ring_active || ring_requests.size() > 0)
        @(posedge ring_clk);
      @(posedge ring_clk);
      #0.05;
      push_edge = now;
      sleep_edge = trial < 0 ? -1 : push_edge + ready_fall - 10 + trial;
      ready_low = -1;
      m_lane_state = 2;
      fork
        ring_send({8'd0, 8'h80, 8'h03, 32'd1, 8'd0}, ring_timeout, -1, back, got);
        begin
          while (req_ready[0] && now < push_edge + 400) begin
            @(posedge clk);
            #0.05;
          end
          ready_low = now;
        end
        if (trial >= 0) begin
          to_edge(sleep_edge);
          #0.3 pm_sleep_req = 1;
        end
      join
      if (!got || (back[7:0] != 8'd1 && back[7:0] != 8'd2)) begin
        fail($sformatf("BIST start with a sleep request before edge %0d: %s status %0d", sleep_edge,
                       got ? "returned with" : "did not return,", back[7:0]));
        m_lane_state = 0;
        break;
      end

      if (trial < 0) begin
        m_lane_state = 0;
        ready_fall = ready_low - push_edge;
        data = '0;
        do
          ring_read(12'h002, data);
        while (!(data[2] && !data[1]) && now - push_edge < 10000);
        if (!(data[2] && !data[1]))
          fail($sformatf("BIST did not finish, STATUS %08h", data));
        for (int s = 0; s < SRQS; s++)
          fetch_reset(s, abs_ci(s));
        $display("bist: lane ready fell %0d edges after the BIST frame was queued", ready_fall);
        continue;
      end

      m_lane_state = back[7:0] == 8'd1 ? 0 : 1;
      while (!pm_sleep_ack && now < push_edge + 6000) begin
        @(posedge clk);
        #0.05;
      end
      ack_high = now;
      if (!pm_sleep_ack) begin
        fail($sformatf("pm_sleep_ack did not rise for a sleep request before edge %0d", sleep_edge));
        break;
      end
      clamp_expect = 1;
      for (int s = 0; s < SRQS; s++)
        fetch_reset(s, abs_ci(s));
      ring_read(12'h002, data);
      if (back[7:0] == 8'd1) begin
        started++;
        if (ack_high - push_edge < 2560 || data != 32'h0000_0004)
          fail($sformatf("BIST start answered with status 1, sleep request %0d edges after the frame was queued: pm_sleep_ack after %0d edges, STATUS asleep %08h; expected BIST_DONE and the sleep served after BIST",
                         sleep_edge - push_edge, ack_high - push_edge, data));
        ring_expect(12'h001, 32'h0000_0000, "LANE_ENABLE after a BIST start with a sleep request");
      end else begin
        refused++;
        if (ack_high - push_edge > 1000 || data != 32'h0000_0004)
          fail($sformatf("BIST start answered with status 2, sleep request %0d edges after the frame was queued: pm_sleep_ack after %0d edges, STATUS asleep %08h; expected a plain sleep with the last result held",
                         sleep_edge - push_edge, ack_high - push_edge, data));
        ring_expect(12'h001, 32'h0000_0001, "LANE_ENABLE after a refused BIST start");
      end
      sleep_exit();
      wait_awake();
    end
    $display("bist: sleep request swept over 12 edges around the BIST decode, %0d starts taken, %0d refused", started,
             refused);
  endtask

  // each run is its own process, which keeps the generated code per process small
  bit run_start;
  bit run_done;

  initial begin
    wait (run_start);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "distinct") begin
      run_distinct();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "spread") begin
      run_spread();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "refill") begin
      run_refill();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "latency") begin
      run_latency();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "race") begin
      run_race();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "fasthost") begin
      run_fasthost();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "events") begin
      run_events();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "sleep") begin
      run_sleep();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "ring") begin
      run_ring();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "bist") begin
      run_bist();
      run_done = 1;
    end
  end

  initial begin
    int seed;
    run_start = 0;
    run_done = 0;
    #0.001;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      prng = 32'h2545_f491 ^ seed;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload", "distinct", "spread", "refill", "latency", "race", "fasthost", "events", "sleep", "resets",
      "ring", "bist": run_start = 1;
      default: begin
        fail($sformatf("no test named %s", test_name));
        run_done = 1;
      end
    endcase
    wait (run_done);
    check_events("end of test");
    if (lane_busy() > 0)
      fail($sformatf("%0d lane requests unanswered at the end", lane_busy()));
    $display("checked %0d responses (%0d OK, %0d EMPTY, %0d MISS, %0d NOMAP, %0d ERROR), %0d doorbells, %0d bursts, %0d events, %0d ring frames",
             m_status_count[0] + m_status_count[1] + m_status_count[2] + m_status_count[3] + m_status_count[4],
             m_status_count[0], m_status_count[1], m_status_count[2], m_status_count[3], m_status_count[4],
             m_doorbells, h_ar_total, m_event_count, ring_done);
    $display("FIGURE cycles %0d", now);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
