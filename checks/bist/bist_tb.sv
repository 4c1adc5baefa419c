`timescale 1ns/1ps

module bist_tb;

  // clocks
  logic clk = 0;
  logic ring_clk = 0;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  `include "srq_top_dut.svh"

  // generated from the netlists: random start and the ram list
  `include "power.vh"
  `include "rams.vh"

  int now = 0;
  int bist_cycles = 0;
  int least_reads = 0;
  int least_writes = 0;
  int dirty_before = 0;
  logic [31:0] status_word = 32'd0;

  always @(posedge clk)
    now <= now + 1;

  function automatic void finish(input string verdict);
    $display("bist: %s, %0d RAMs, BIST done after %0d cycles, STATUS %08h, at least %0d reads and %0d writes per RAM word, %0d words not zero before and none after",
             verdict, RAMS, bist_cycles, status_word, least_reads, least_writes, dirty_before);
    $finish;
  endfunction

  function automatic void fail(input string why);
    $display("%0.3f ns, cycle %0d: %s", $realtime, now, why);
    finish($sformatf("FAIL %s", why));
  endfunction

  `include "ring_master.svh"

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    int start;
    logic [31:0] data;
    rst_n = 0;
    ring_rst_n = 0;
    req_valid = 4'd0;
    for (int k = 0; k < 4; k++)
      req_qpn[k] = 8'd0;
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
    #0.1;
    random_state();

    // bring-up
    cycles(11);
    #0.3 ring_rst_n = 1;
    cycles(3);
    #0.3 rst_n = 1;
    repeat (4) @(posedge ring_clk);
    data = 32'd0;
    for (int i = 0; i < 50 && !data[0]; i++)
      ring_read(12'h002, data);
    if (!data[0])
      fail("the partition never became awake");

    // every ram holds data that the march must overwrite
    for (int i = 0; i < RAMS; i++) begin
      if (ram_dirty(i) == 0)
        fail($sformatf("%s is all zeros before BIST, so its contents would prove nothing", ram_name(i)));
      dirty_before += ram_dirty(i);
    end

    // start over the ring and poll STATUS
    ram_counting = 1;
    start = now;
    ring_write(12'h003, 32'd1);
    status_word = 32'd0;
    while (!(status_word[2] && !status_word[1]) && now - start < 30000)
      ring_read(12'h002, status_word);
    bist_cycles = now - start;
    ram_counting = 0;
    if (!(status_word[2] && !status_word[1]))
      fail("BIST did not finish within 30000 cycles");
    if (status_word[3])
      fail("BIST_FAIL is set");
    if (status_word != 32'h0000_0005)
      fail($sformatf("STATUS reads %08h after BIST, expected AWAKE and BIST_DONE", status_word));
    ring_read(12'h001, data);
    if (data != 32'd0)
      fail($sformatf("CONTROL reads %08h after BIST, LANE_ENABLE must be cleared", data));

    // the march c- covers every word: five reads and five writes each, ending on zeros
    least_reads = 1 << 30;
    least_writes = 1 << 30;
    for (int i = 0; i < RAMS; i++) begin
      if (ram_reads[i] / ram_words(i) < least_reads)
        least_reads = ram_reads[i] / ram_words(i);
      if (ram_writes[i] / ram_words(i) < least_writes)
        least_writes = ram_writes[i] / ram_words(i);
      if (ram_reads[i] < 5 * ram_words(i) || ram_writes[i] < 5 * ram_words(i))
        fail($sformatf("%s saw %0d reads and %0d writes, a march c- needs %0d of each", ram_name(i), ram_reads[i],
                       ram_writes[i], 5 * ram_words(i)));
      if (ram_dirty(i) != 0)
        fail($sformatf("%s has %0d words not zero after BIST", ram_name(i), ram_dirty(i)));
    end
    finish("PASS");
  end

  initial begin
    #100000;
    fail("time limit of 100 us reached");
  end

endmodule
