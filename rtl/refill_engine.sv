module refill_engine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            offer_valid,
  input  logic [5:0]      offer_srq,
  input  logic [15:0]     offer_index,
  input  logic [5:0]      offer_count,
  input  logic [58:0]     offer_context,
  input  logic [3:0]      trim_hit,
  input  logic [3:0][4:0] trim_room,
  output logic            accept_valid,
  output logic [5:0]      accept_count,

  output logic            land_valid,
  output logic [5:0]      land_srq,
  output logic [1:0]      land_count,
  output logic            land_last,
  output logic            land_error,

  output logic            axi_arvalid,
  input  logic            axi_arready,
  output logic [4:0]      axi_arid,
  output logic [47:0]     axi_araddr,
  output logic [7:0]      axi_arlen,
  output logic [3:0]      axi_arcache,
  output logic [2:0]      axi_arprot,
  input  logic            axi_rvalid,
  output logic            axi_rready,
  input  logic [4:0]      axi_rid,
  input  logic [255:0]    axi_rdata,
  input  logic [1:0]      axi_rresp,
  input  logic            axi_rlast,

  output logic [3:0]      write_valid,
  output logic [3:0]      write_upper,
  output logic            write_ram,
  output logic [7:0]      write_addr,
  output logic [255:0]    write_pair,

  output logic            idle
);

  // trim
  logic [4:0]      first_slot;
  logic [3:0][5:0] room;
  logic [3:0][5:0] room_odd;
  logic [3:0]      smallest;
  logic [3:0]      below;
  logic [5:0]      count;
  logic            empty;

  // tags
  logic [31:0]      busy;
  logic [31:0]      busy_set;
  logic [31:0]      busy_clear;
  logic [4:0]       free_tag;
  logic             space;
  logic             take;
  logic [31:0][5:0] entry_srq;
  logic [31:0][4:0] entry_slot;
  logic [31:0][5:0] entry_remain;
  logic [31:0]      entry_error;
  logic [31:0]      entry_load;
  logic [31:0]      entry_clk;

  // read address channel
  logic [15:0] ring_words;
  logic [15:0] ring_offset;
  logic [47:0] new_addr;
  logic [7:0]  new_len;
  logic        out_free;
  logic        out_load;
  logic        out_clk;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_clk;
  logic [4:0]  skid_id;
  logic [47:0] skid_addr;
  logic [7:0]  skid_len;
  logic [3:0]  skid_cache;
  logic [2:0]  skid_prot;

  // read data channel
  logic         beat_valid;
  logic [4:0]   beat_tag;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         beat_clk;
  logic         live;
  logic [5:0]   beat_srq;
  logic [4:0]   beat_slot;
  logic [5:0]   beat_remain;
  logic         beat_failed;
  logic         beat_lower;
  logic         beat_upper;
  logic [1:0]   beat_count;
  logic [4:0]   slot_next;
  logic [5:0]   remain_next;
  logic         beat_land;
  logic         beat_error;

  // write and landing pipeline
  logic            mid_write;
  logic            mid_land;
  logic [5:0]      mid_srq;
  logic [3:0]      mid_pair;
  logic            mid_lower;
  logic            mid_upper;
  logic [1:0]      mid_count;
  logic            mid_last;
  logic            mid_error;
  logic [255:0]    mid_data;
  logic            mid_clk;
  logic [1:0]      lower_bank;
  logic [1:0]      upper_bank;
  logic [1:0]      stage_valid;
  logic [1:0][5:0] stage_srq;
  logic [1:0][1:0] stage_count;
  logic [1:0]      stage_last;
  logic [1:0]      stage_error;

  // trim against the oldest queued read of the srq, which has the smallest
  // room; grants still arriving are younger than the CI that the count used,
  // so the queues suffice. A trimmed burst ends at an odd index so that its
  // last beat is full
  assign first_slot = offer_index[4:0];

  for (genvar k = 0; k < 4; k++) begin : g_room
    logic [3:0] not_above;

    assign room[k] = trim_hit[k] ? {1'b0, trim_room[k]} : 6'd32;
    assign room_odd[k] = room[k] - {5'd0, (room[k] != 6'd0) & (room[k][0] ^ first_slot[0])};
    assign below[k] = room[k] < offer_count;

    for (genvar j = 0; j < 4; j++) begin : g_other
      if (j < k) begin : g_before
        assign not_above[j] = room[k] < room[j];
      end else begin : g_after
        assign not_above[j] = room[k] <= room[j];
      end
    end

    assign smallest[k] = &not_above;
  end

  always_comb begin
    count = offer_count;
    empty = 1'b0;
    if (|below) begin
      count = 6'd0;
      for (int k = 0; k < 4; k++) begin
        count = count | ({6{smallest[k]}} & room_odd[k]);
        empty = empty | (smallest[k] & (room_odd[k] == 6'd0));
      end
    end
  end

  always_comb begin
    free_tag = 5'd0;
    for (int t = 31; t >= 0; t--) begin
      if (!busy[t]) begin
        free_tag = 5'(t);
      end
    end
  end

  assign space = !(&busy) & !skid_valid;
  assign take = offer_valid & space & !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_count <= 6'd0;
    end else begin
      accept_valid <= offer_valid;
      accept_count <= take ? count : 6'd0;
    end
  end

  // burst address and length; the base is aligned to the ring size, so the
  // ring offset is ored in rather than added
  assign ring_words = 16'd32 << offer_context[51:48];
  assign ring_offset = {offer_index[15:1], 1'b0} & (ring_words - 16'd1);
  assign new_addr = offer_context[47:0] | {28'd0, ring_offset, 4'd0};
  assign new_len = {2'd0, count + {5'd0, first_slot[0]} - 6'd1} >> 1;

  // tag table
  assign busy_set = take ? (32'd1 << free_tag) : 32'd0;
  assign busy_clear = (live & beat_last) ? (32'd1 << beat_tag) : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 32'd0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
    end
  end

  // the free entry loads on every offer, which keeps the trim off the gate
  // enable; only an accepted offer marks it busy
  for (genvar t = 0; t < 32; t++) begin : g_tag
    logic [5:0] srq;
    logic [4:0] slot;
    logic [5:0] remain;
    logic       failed;

    assign entry_load[t] = (offer_valid & !busy[t] & (free_tag == 5'(t))) | (live & (beat_tag == 5'(t)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[t]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk[t])
    );

    always_ff @(posedge entry_clk[t]) begin
      if (live & (beat_tag == 5'(t))) begin
        slot <= slot_next;
        remain <= remain_next;
        failed <= beat_failed;
      end else begin
        srq <= offer_srq;
        slot <= first_slot;
        remain <= count;
        failed <= 1'b0;
      end
    end

    assign entry_srq[t] = srq;
    assign entry_slot[t] = slot;
    assign entry_remain[t] = remain;
    assign entry_error[t] = failed;
  end

  // read address register and its skid entry; the payload loads on every
  // offer for the same reason as the tag entries
  assign out_free = !axi_arvalid | axi_arready;
  assign out_load = out_free & (skid_valid | offer_valid);
  assign skid_load = !out_free & !skid_valid & offer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        axi_arvalid <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      axi_arid <= 5'd0;
      axi_araddr <= 48'd0;
      axi_arlen <= 8'd0;
      axi_arcache <= 4'd0;
      axi_arprot <= 3'd0;
    end else if (skid_valid) begin
      axi_arid <= skid_id;
      axi_araddr <= skid_addr;
      axi_arlen <= skid_len;
      axi_arcache <= skid_cache;
      axi_arprot <= skid_prot;
    end else begin
      axi_arid <= free_tag;
      axi_araddr <= new_addr;
      axi_arlen <= new_len;
      axi_arcache <= offer_context[55:52];
      axi_arprot <= offer_context[58:56];
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id <= free_tag;
    skid_addr <= new_addr;
    skid_len <= new_len;
    skid_cache <= offer_context[55:52];
    skid_prot <= offer_context[58:56];
  end

  // read data register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (axi_rvalid & axi_rready),
    .test_enable (scan_en),
    .clk_gated   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_tag <= axi_rid;
    beat_resp <= axi_rresp;
    beat_last <= axi_rlast;
    beat_data <= axi_rdata;
  end

  // beat against its tag; after an error the rest of the burst is dropped
  assign live = beat_valid & busy[beat_tag];
  assign beat_srq = entry_srq[beat_tag];
  assign beat_slot = entry_slot[beat_tag];
  assign beat_remain = entry_remain[beat_tag];
  assign beat_failed = entry_error[beat_tag] | (beat_resp != 2'd0);

  always_comb begin
    beat_lower = 1'b0;
    beat_upper = 1'b0;
    if (!beat_failed & (beat_remain != 6'd0)) begin
      beat_lower = !beat_slot[0];
      beat_upper = beat_slot[0] | (beat_remain != 6'd1);
    end
  end

  assign beat_count = {1'b0, beat_lower} + {1'b0, beat_upper};
  assign slot_next = beat_slot + {3'd0, beat_count};
  assign remain_next = beat_remain - {4'd0, beat_count};
  assign beat_land = live & ((beat_count != 2'd0) | beat_last);
  assign beat_error = beat_last & (beat_failed | (remain_next != 6'd0));

  // middle register between the east pins and the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_write <= 1'b0;
      mid_land <= 1'b0;
    end else begin
      mid_write <= live & (beat_count != 2'd0);
      mid_land <= beat_land;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_land) begin
      mid_srq <= beat_srq;
      mid_pair <= beat_slot[4:1];
      mid_lower <= beat_lower;
      mid_upper <= beat_upper;
      mid_count <= beat_count;
      mid_last <= beat_last;
      mid_error <= beat_error;
    end
  end

  clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (live & (beat_count != 2'd0)),
    .test_enable (scan_en),
    .clk_gated   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_data <= beat_data;
  end

  // bank writes: lower wqe to the bank of the even slot, upper to the next bank
  assign lower_bank = {mid_pair[0], 1'b0} + mid_srq[1:0];
  assign upper_bank = lower_bank + 2'd1;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign write_valid[b] = mid_write & ((mid_lower & (lower_bank == 2'(b))) | (mid_upper & (upper_bank == 2'(b))));
    assign write_upper[b] = upper_bank == 2'(b);
  end

  assign write_ram = mid_pair[1];
  assign write_addr = {mid_srq, mid_pair[3:2]};
  assign write_pair = mid_data;

  // landing message, one cycle after the ram write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'd0;
      land_valid <= 1'b0;
      land_srq <= 6'd0;
      land_count <= 2'd0;
      land_last <= 1'b0;
      land_error <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], mid_land};
      land_valid <= stage_valid[1];
      if (stage_valid[1]) begin
        land_srq <= stage_srq[1];
        land_count <= stage_count[1];
        land_last <= stage_last[1];
        land_error <= stage_error[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mid_land) begin
      stage_srq[0] <= mid_srq;
      stage_count[0] <= mid_count;
      stage_last[0] <= mid_last;
      stage_error[0] <= mid_error;
    end
    if (stage_valid[0]) begin
      stage_srq[1] <= stage_srq[0];
      stage_count[1] <= stage_count[0];
      stage_last[1] <= stage_last[0];
      stage_error[1] <= stage_error[0];
    end
  end

  assign idle = !(|busy) & !beat_valid & !mid_write & !mid_land & !(|stage_valid) & !land_valid & !axi_arvalid & !skid_valid;

endmodule
