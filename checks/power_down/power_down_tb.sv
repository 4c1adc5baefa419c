`timescale 1ns/1ps

module power_down_tb;
  localparam int SRQS = 8;
  localparam int RING_WQES = 256;
  localparam int BACKLOG = 200;
  localparam int FIFO = 64;
  localparam int BURSTS = 64;

  // clocks
  logic clk = 0;
  logic ring_clk = 0;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  `include "srq_top_dut.svh"

  // generated from the netlists: supply tasks, random start, always-on state
  `include "power.vh"

  // result
  int now = 0;
  bit checking = 0;
  int power_offs = 0;
  int wakes = 0;
  int resets = 0;
  int doorbells = 0;
  int delivered_total = 0;
  int pi_reads = 0;
  int index_checks = 0;
  int reset_replies = 0;
  int unknown_registers = 0;
  int unknown_outputs = 0;
  int unknown_while_off = 0;
  bit pf_off = 0;
  bit random_power_up = 0;

  function automatic void finish(input string verdict);
    string power_up;
    power_up = "";
    if (random_power_up)
      power_up = ", partition back at random values";
    $display("power-down: %s, %0d cycles, %0d supply cycles, %0d wakes, %0d rst_n pulses, %0d doorbells, %0d WQEs, %0d PI reads in flight, %0d index checks, %0d ring replies met by rst_n with status 0, %0d unknown registers and %0d unknown outputs (%0d with VDD_PF off) of %0d always-on registers and every output, %0d partition nets forced%s",
             verdict, now, power_offs, wakes, resets, doorbells, delivered_total, pi_reads, index_checks, reset_replies,
             unknown_registers, unknown_outputs, unknown_while_off, AO_STATE, PF_NETS, power_up);
    $finish;
  endfunction

  function automatic void fail(input string why);
    $display("%0.3f ns, cycle %0d: %s", $realtime, now, why);
    finish($sformatf("FAIL %s", why));
  endfunction

  `include "ring_master.svh"

  // software and host state
  int pi_model [SRQS];
  int pi_posted [SRQS];
  int delivered [SRQS];
  int host_index [SRQS][RING_WQES];
  bit db_on = 0;
  bit lanes_on = 0;
  bit background_on = 0;

  function automatic logic [47:0] ring_base(int s);
    return 48'(s + 1) << 20;
  endfunction

  function automatic logic [127:0] wqe(int s, int index);
    return {16'ha5a5, 8'(s), 8'h5a, 32'(index), 32'(index * 7 + s), 32'h0c0ffee0 ^ 32'(s)};
  endfunction

  always @(posedge clk)
    now <= now + 1;

  // lanes and host
  int lane_qp [4][FIFO];
  int lane_head [4];
  int lane_tail [4];
  bit lane_pending [4];
  logic [47:0] burst_addr [BURSTS];
  int burst_id [BURSTS];
  int burst_len [BURSTS];
  int burst_ready [BURSTS];
  int burst_head = 0;
  int burst_tail = 0;
  int beat = 0;
  bit beat_taken = 0;
  bit rst_seen = 0;

  // rst_n clears every index, so the bench's view restarts at every edge that it meets
  task automatic bench_reset();
    for (int s = 0; s < SRQS; s++) begin
      pi_model[s] = 0;
      pi_posted[s] = 0;
      delivered[s] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      lane_head[k] = 0;
      lane_tail[k] = 0;
    end
    burst_head = 0;
    burst_tail = 0;
    beat = 0;
    beat_taken = 0;
  endtask

  // monitors at the rising edge
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (!rst_seen)
        resets++;
      rst_seen = 1;
      bench_reset();
      if (db_valid)
        db_valid <= 0;
    end else begin
      rst_seen = 0;

      // doorbells
      if (db_valid && db_ready === 1'b1) begin
        pi_model[db_srq] = db_pi;
        doorbells++;
        db_valid <= 0;
      end

      // responses, then requests
      for (int k = 0; k < 4; k++) begin
        if (rsp_valid[k] === 1'b1) begin
          int s;
          if (lane_head[k] == lane_tail[k])
            fail($sformatf("lane %0d responds with no request outstanding", k));
          s = lane_qp[k][lane_head[k] % FIFO];
          lane_head[k]++;
          case (rsp_status[k])
            3'd0: begin
              if (delivered[s] >= pi_model[s])
                fail($sformatf("SRQ %0d: WQE %0d delivered, only %0d posted", s, delivered[s], pi_model[s]));
              if (rsp_wqe[k] !== wqe(s, delivered[s]))
                fail($sformatf("SRQ %0d: lane %0d returns %032h, expected WQE %0d", s, k, rsp_wqe[k], delivered[s]));
              delivered[s]++;
              delivered_total++;
            end
            3'd1, 3'd2: ;
            default: fail($sformatf("lane %0d returns status %0d for SRQ %0d", k, rsp_status[k], s));
          endcase
        end
        if (req_valid[k] && req_ready[k] === 1'b1) begin
          lane_qp[k][lane_tail[k] % FIFO] = req_qpn[k];
          lane_tail[k]++;
          lane_pending[k] = 0;
        end
      end

      // host read requests
      if (axi_arvalid === 1'b1 && axi_arready) begin
        if (burst_tail - burst_head >= BURSTS)
          fail("more AXI bursts outstanding than the host holds");
        burst_addr[burst_tail % BURSTS] = axi_araddr;
        burst_id[burst_tail % BURSTS] = axi_arid;
        burst_len[burst_tail % BURSTS] = axi_arlen;
        burst_ready[burst_tail % BURSTS] = now + 4 + $urandom % 16;
        burst_tail++;
      end
      beat_taken = axi_rvalid && axi_rready === 1'b1;
    end
  end

  // stimulus at the falling edge
  function automatic logic [127:0] host_wqe(logic [47:0] address);
    int s;
    s = int'(address >> 20) - 1;
    if (s < 0 || s >= SRQS || address[19:12] != 8'd0)
      fail($sformatf("AXI read of %012h lies outside the host rings", address));
    return wqe(s, host_index[s][(address >> 4) % RING_WQES]);
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!lane_pending[k] && lanes_on && rst_n && $urandom % 100 < 60) begin
        lane_pending[k] = 1;
        req_qpn[k] = 8'(k + 4 * ($urandom % 2));
      end
      req_valid[k] = lane_pending[k];
    end

    if (db_on && !db_valid && rst_n && $urandom % 100 < 15) begin
      int s;
      int count;
      s = $urandom % SRQS;
      count = 1 + $urandom % 4;
      if (pi_posted[s] + count - delivered[s] <= BACKLOG) begin
        for (int i = pi_posted[s]; i < pi_posted[s] + count; i++)
          host_index[s][i % RING_WQES] = i;
        pi_posted[s] += count;
        db_srq = 6'(s);
        db_pi = 16'(pi_posted[s]);
        db_valid = 1;
      end
    end

    if (beat_taken) begin
      beat_taken = 0;
      if (axi_rlast) begin
        burst_head++;
        beat = 0;
      end else begin
        beat++;
      end
      axi_rvalid = 0;
    end
    if (!rst_n) begin
      axi_rvalid = 0;
    end else if (!axi_rvalid && burst_head != burst_tail && now >= burst_ready[burst_head % BURSTS]) begin
      logic [47:0] address;
      address = burst_addr[burst_head % BURSTS] + 48'(32 * beat);
      axi_rvalid = 1;
      axi_rid = 5'(burst_id[burst_head % BURSTS]);
      axi_rdata = {host_wqe(address + 48'd16), host_wqe(address)};
      axi_rlast = beat == burst_len[burst_head % BURSTS];
    end
  end

  // no always-on register or output is unknown once reset has acted; each is reported once and the run goes on
  bit ao_reported [AO_STATE];
  string outputs_reported [$];
  string first_unknown = "";
  string pf_reported [$];

  function automatic void unknown(input string what);
    string phase;
    phase = "";
    if (pf_off)
      phase = " with VDD_PF off";
    $display("%0.3f ns, cycle %0d: %s is unknown%s", $realtime, now, what, phase);
    if (pf_off)
      unknown_while_off++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s at cycle %0d", what, now);
    if (unknown_registers + unknown_outputs > 300)
      finish($sformatf("FAIL more than 300 unknown registers and outputs, first %s", first_unknown));
  endfunction

  task automatic known(input logic [127:0] value, input string name);
    if ((^value) === 1'bx) begin
      foreach (outputs_reported[i])
        if (outputs_reported[i] == name)
          return;
      outputs_reported.push_back(name);
      unknown_outputs++;
      unknown($sformatf("output %s (%h)", name, value));
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ((^ao_state) === 1'bx)
        for (int i = 0; i < AO_STATE; i++)
          if (ao_state[i] !== 1'b0 && ao_state[i] !== 1'b1 && !ao_reported[i]) begin
            ao_reported[i] = 1;
            unknown_registers++;
            unknown($sformatf("always-on register %s", ao_name(i)));
          end
      for (int k = 0; k < 4; k++) begin
        known(req_ready[k], $sformatf("lane%0d_req_ready", k));
        known(rsp_valid[k], $sformatf("lane%0d_rsp_valid", k));
        known(rsp_wqe[k], $sformatf("lane%0d_rsp_wqe", k));
        known(rsp_status[k], $sformatf("lane%0d_rsp_status", k));
      end
      known(axi_arvalid, "axi_arvalid");
      known(axi_arid, "axi_arid");
      known(axi_araddr, "axi_araddr");
      known(axi_arlen, "axi_arlen");
      known(axi_arcache, "axi_arcache");
      known(axi_arprot, "axi_arprot");
      known(axi_rready, "axi_rready");
      known(db_ready, "db_ready");
      known(ev_valid, "ev_valid");
      known(ev_srq, "ev_srq");
      known(ev_type, "ev_type");
      known(ring_out_valid, "ring_out_valid");
      known(ring_out_data, "ring_out_data");
      known(pm_sleep_ack, "pm_sleep_ack");
      known(scan_out, "scan_out");
    end

    // partition outputs past open clamps are reported, and judged where they reach a register or output
    if (checking && axi_rready === 1'b1) begin
      string name;
      bit seen;
      pf_outputs_known(name);
      seen = name == "";
      foreach (pf_reported[i])
        if (pf_reported[i] == name)
          seen = 1;
      if (!seen) begin
        pf_reported.push_back(name);
        $display("%0.3f ns, cycle %0d: partition output %s is unknown with the clamps open", $realtime, now, name);
      end
    end
  end

  // producer indices read back over the ring while everything else goes on
  int background_srq = 0;

  initial begin
    forever begin
      if (background_on && ring_waiting == 0 && !ring_busy) begin
        int s;
        int low;
        int epoch;
        int status;
        logic [31:0] index;
        s = background_srq;
        background_srq = (background_srq + 1) % SRQS;
        low = pi_model[s];
        epoch = resets;
        ring_access(0, 12'h102 + 4 * s, 32'hffff_ffff, index, status);
        if (epoch != resets || !rst_n) begin
          // a reply that rst_n met is not judged, only counted when its status is not done
          if (status != 1) begin
            reset_replies++;
            $display("%0.1f ns: ring read of SRQ %0d met rst_n and returned status %0d, data %08h", $realtime, s,
                     status, index);
          end
        end else begin
          if (status != 1)
            fail($sformatf("ring read of SRQ %0d returned status %0d", s, status));
          if (int'(index[31:16]) < low || int'(index[31:16]) > pi_model[s])
            fail($sformatf("SRQ %0d: PI reads %0d, doorbells gave %0d to %0d while the read ran", s,
                           index[31:16], low, pi_model[s]));
          pi_reads++;
        end
      end
      repeat (3) @(posedge ring_clk);
    end
  end

  // sequence steps
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_reset(input string step);
    $display("%0.1f ns: rst_n pulse %s", $realtime, step);
    @(negedge clk);
    #0.2 rst_n = 0;
    cycles(6);
    #0.3 rst_n = 1;
  endtask

  task automatic wait_ack(input bit value, input int limit, input string why);
    int start;
    start = now;
    while (pm_sleep_ack !== value && now - start < limit)
      @(posedge clk);
    if (pm_sleep_ack !== value)
      fail($sformatf("pm_sleep_ack did not %s %s", value ? "rise" : "fall", why));
  endtask

  // axi_rready rises with the clamps
  task automatic wait_open(input int limit, input string why);
    int start;
    start = now;
    while (axi_rready !== 1'b1 && now - start < limit)
      @(posedge clk);
    if (axi_rready !== 1'b1)
      fail($sformatf("the clamps did not open %s", why));
    if (pm_sleep_ack !== 1'b0)
      fail($sformatf("pm_sleep_ack is high with the clamps open %s", why));
  endtask

  task automatic supply_off();
    if (pm_sleep_ack !== 1'b1)
      fail("the power manager would switch VDD_PF off without pm_sleep_ack");
    $display("%0.1f ns: VDD_PF off", $realtime);
    pf_supply_off();
    pf_off = 1;
    power_offs++;
  endtask

  task automatic supply_on();
    $display("%0.1f ns: VDD_PF on", $realtime);
    pf_supply_on(random_power_up);
    pf_off = 0;
  endtask

  task automatic configure();
    for (int s = 0; s < SRQS; s++)
      ring_write(12'h100 + 4 * s, 32'h0000_1801);
    ring_write(12'h001, 32'd1);
  endtask

  task automatic wait_awake();
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      ring_read(12'h002, status);
      if (status[0])
        return;
    end
    fail("the partition never became awake");
  endtask

  // every doorbell shows as a delivered WQE and in the indices read back
  task automatic checkpoint(input bit fetch);
    int start;
    bit behind;
    logic [31:0] data;
    db_on = 0;
    background_on = 0;
    while (db_valid)
      @(posedge clk);
    start = now;
    behind = 1;
    while (behind && now - start < 30000) begin
      @(posedge clk);
      behind = 0;
      for (int s = 0; s < SRQS; s++)
        if (delivered[s] != pi_model[s])
          behind = 1;
    end
    for (int s = 0; s < SRQS; s++)
      if (delivered[s] != pi_model[s])
        fail($sformatf("SRQ %0d: %0d of %0d posted WQEs delivered", s, delivered[s], pi_model[s]));
    for (int s = 0; s < SRQS; s++) begin
      ring_read(12'h102 + 4 * s, data);
      if (data != {16'(pi_model[s]), 16'(pi_model[s])})
        fail($sformatf("SRQ %0d: SRQ_INDEX reads %08h, doorbells and deliveries give PI = CI = %0d", s, data,
                       pi_model[s]));
      if (fetch) begin
        ring_read(12'h103 + 4 * s, data);
        if (data != {16'(pi_model[s]), 16'(pi_model[s])})
          fail($sformatf("SRQ %0d: SRQ_FETCH reads %08h, expected FI = LI = %0d", s, data, pi_model[s]));
      end
      index_checks++;
    end
    $display("%0.1f ns: checkpoint, every doorbell delivered (%0d WQEs so far)", $realtime, delivered_total);
    db_on = 1;
    background_on = 1;
  endtask

  task automatic sleep_with_traffic();
    pm_sleep_req = 1;
    wait_ack(1, 20000, "for sleep");
    cycles(10);
    supply_off();
    cycles(1500);
    supply_on();
    cycles(10);
    pm_sleep_req = 0;
    wait_ack(0, 5000, "after wake");
    wakes++;
  endtask

  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    req_valid = 4'd0;
    for (int k = 0; k < 4; k++) begin
      req_qpn[k] = 8'd0;
      lane_pending[k] = 0;
    end
    axi_arready = 1;
    axi_rvalid = 0;
    axi_rid = 5'd0;
    axi_rdata = 256'd0;
    axi_rresp = 2'd0;
    axi_rlast = 0;
    db_valid = 0;
    db_srq = 6'd0;
    db_pi = 16'd0;
    ev_ready = 1;
    ring_in_valid = 0;
    ring_in_data = 8'd0;
    pm_sleep_req = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 20'd0;
    random_power_up = $test$plusargs("pf_random");
    bench_reset();
    for (int s = 0; s < SRQS; s++)
      for (int i = 0; i < RING_WQES; i++)
        host_index[s][i] = -1;
    #0.1;
    random_state();

    // bring-up
    cycles(3);
    checking = 1;
    cycles(8);
    #0.3 ring_rst_n = 1;
    cycles(3);
    #0.3 rst_n = 1;
    repeat (4) @(posedge ring_clk);
    db_on = 1;
    wait_awake();
    for (int q = 0; q < SRQS; q++)
      ring_write(12'h800 + q, 32'h0000_8000 | q);
    for (int s = 0; s < SRQS; s++) begin
      ring_write(12'h400 + 2 * s, 32'(ring_base(s)));
      ring_write(12'h401 + 2 * s, 32'h0003_0000 | 32'(ring_base(s) >> 32));
    end
    configure();
    lanes_on = 1;
    background_on = 1;
    cycles(1500);
    checkpoint(1);

    // sleep and wake in mid-traffic
    sleep_with_traffic();
    cycles(1500);
    checkpoint(0);

    // rst_n at each step of sleep and wake
    pm_sleep_req = 1;
    cycles(6);
    pulse_reset("while the partition drains");
    wait_ack(1, 20000, "after rst_n in the drain");
    pulse_reset("with pm_sleep_ack high, VDD_PF on");
    wait_ack(1, 200, "after rst_n in sleep");
    cycles(10);
    supply_off();
    cycles(300);
    pulse_reset("while VDD_PF is off");
    wait_ack(1, 200, "after rst_n with VDD_PF off");
    configure();
    cycles(300);
    supply_on();
    cycles(20);
    pulse_reset("after VDD_PF returns, before the wake");
    wait_ack(1, 200, "after rst_n before the wake");
    cycles(50);
    pm_sleep_req = 0;
    cycles(10);
    pulse_reset("in the wake's partition reset");
    cycles(150);
    if (axi_rready !== 1'b0)
      fail("the clamps opened within 150 cycles of rst_n, before the map copy could finish");
    pulse_reset("in the wake's map copy");
    wait_open(5000, "after rst_n in the map copy");
    cycles(2);
    pulse_reset("as the clamps open");
    wait_open(5000, "after rst_n as the clamps opened");
    wakes++;
    configure();
    cycles(1500);
    checkpoint(1);

    // a clean cycle after the resets
    sleep_with_traffic();
    cycles(1500);
    checkpoint(1);
    if (unknown_registers + unknown_outputs > 0)
      finish($sformatf("FAIL %0d always-on registers and %0d outputs went unknown, first %s", unknown_registers,
                       unknown_outputs, first_unknown));
    finish("PASS");
  end

  // a stuck run ends as a failure
  initial begin
    #200000;
    fail("time limit of 200 us reached");
  end

endmodule
