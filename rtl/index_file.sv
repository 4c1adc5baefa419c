module index_file
  import index_defs::*;
#(
  parameter int SRQ_COUNT = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           ix_req_valid,
  input  logic [23:0]          ix_req_srq,
  output logic [3:0]           ix_gnt_valid,
  output logic [11:0]          ix_gnt_status,
  output logic [19:0]          ix_gnt_slot,

  input  logic                 db_valid,
  output logic                 db_ready,
  input  logic [5:0]           db_srq,
  input  logic [15:0]          db_pi,

  input  logic                 refill_enable,
  input  logic                 offset_reset,
  output logic                 refill_idle,
  output logic                 context_request,
  output logic [5:0]           context_srq,
  input  logic                 context_grant,
  input  logic [63:0]          context_data,
  output logic                 ix_offer_valid,
  output logic [5:0]           ix_offer_srq,
  output logic [15:0]          ix_offer_index,
  output logic [5:0]           ix_offer_count,
  output logic [63:0]          ix_offer_context,
  input  logic                 ix_accept_valid,
  input  logic [5:0]           ix_accept_count,
  input  logic                 ix_land_valid,
  input  logic [5:0]           ix_land_srq,
  input  logic [1:0]           ix_land_count,
  input  logic                 ix_land_last,
  input  logic                 ix_land_error,

  output logic [SRQ_COUNT-1:0] limit_event,
  output logic                 error_event,
  output logic [5:0]           error_srq,

  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [5:0]           reg_srq,
  input  logic [1:0]           reg_select,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_done,
  output logic                 reg_error,
  output logic [31:0]          reg_rdata
);

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_LOOK,
    REG_REPLY,
    REG_WAIT,
    REG_WRITE
  } reg_state_t;

  localparam int GROUPS = (SRQ_COUNT + 7) / 8;

  logic [8*GROUPS-1:0] need;
  logic [8*GROUPS-1:0] outstanding;
  logic [8*GROUPS-1:0] limit_line;
  logic [GROUPS-1:0]   reg_busy;
  logic                pick_fire;
  logic [5:0]          pick_index;
  logic [5:0]          read_srq;
  doorbell_view_t      db_part [GROUPS];
  read_view_t          read_part [GROUPS];
  grant_view_t [3:0]   lane_part [GROUPS];
  read_view_t          read_value;
  logic                reg_busy_srq;

  // lane requests
  logic [5:0]  lane_srq [4];
  grant_view_t [3:0] lane_view;
  logic [1:0]  lane_rank [4];
  logic [3:0]  lane_rank_line [4];
  logic [2:0]  lane_status [4];
  logic [4:0]  lane_slot [4];
  logic        same_01;
  logic        same_02;
  logic        same_03;
  logic        same_12;
  logic        same_13;
  logic        same_23;

  for (genvar k = 0; k < 4; k++) begin : lane
    assign lane_srq[k] = ix_req_srq[6*k +: 6];
  end

  assign same_01 = ix_req_valid[0] & (lane_srq[0] == lane_srq[1]);
  assign same_02 = ix_req_valid[0] & (lane_srq[0] == lane_srq[2]);
  assign same_03 = ix_req_valid[0] & (lane_srq[0] == lane_srq[3]);
  assign same_12 = ix_req_valid[1] & (lane_srq[1] == lane_srq[2]);
  assign same_13 = ix_req_valid[1] & (lane_srq[1] == lane_srq[3]);
  assign same_23 = ix_req_valid[2] & (lane_srq[2] == lane_srq[3]);

  assign lane_rank[0] = 2'd0;
  assign lane_rank[1] = {1'b0, same_01};
  assign lane_rank[2] = 2'(same_02) + 2'(same_12);
  assign lane_rank[3] = 2'(same_03) + 2'(same_13) + 2'(same_23);

  // grant status in lane order; the rank is ready before the srq state, so it picks
  // one bit of each thermometer after the select
  for (genvar k = 0; k < 4; k++) begin : status
    logic landed_over_rank;
    logic posted_over_rank;

    assign lane_rank_line[k] = 4'b0001 << lane_rank[k];
    assign landed_over_rank = |(lane_view[k].landed_over & lane_rank_line[k]);
    assign posted_over_rank = |(lane_view[k].posted_over & lane_rank_line[k]);

    always_comb begin
      if (!lane_view[k].enable)
        lane_status[k] = STATUS_NOMAP;
      else if (lane_view[k].error)
        lane_status[k] = STATUS_ERROR;
      else if (landed_over_rank)
        lane_status[k] = STATUS_OK;
      else if (!posted_over_rank)
        lane_status[k] = STATUS_EMPTY;
      else
        lane_status[k] = STATUS_MISS;
    end

    assign lane_slot[k] = lane_view[k].slot + {3'b000, lane_rank[k]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ix_gnt_valid <= 4'b0000;
      ix_gnt_status <= 12'd0;
      ix_gnt_slot <= 20'd0;
    end else begin
      ix_gnt_valid <= ix_req_valid;
      ix_gnt_status <= {lane_status[3], lane_status[2], lane_status[1], lane_status[0]};
      ix_gnt_slot <= {lane_slot[3], lane_slot[2], lane_slot[1], lane_slot[0]};
    end
  end

  // doorbell capture at the pins
  logic        db_open;
  logic        db_held_valid;
  logic [5:0]  db_held_srq;
  logic [15:0] db_held_pi;

  // ready falls as the core reset asserts, so that no doorbell is taken at the edge that resets it
  assign db_ready = db_open & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_open <= 1'b0;
      db_held_valid <= 1'b0;
      db_held_srq <= 6'd0;
      db_held_pi <= 16'd0;
    end else begin
      db_open <= 1'b1;
      db_held_valid <= db_valid & db_ready;
      if (db_valid & db_ready) begin
        db_held_srq <= db_srq;
        db_held_pi <= db_pi;
      end
    end
  end

  // posted count after this cycle's grants, applied one cycle later
  doorbell_view_t db_view;
  logic [2:0]     db_match_count;
  logic [2:0]     db_grant_count;
  logic [15:0]    db_diff;
  logic           db_cancel;
  logic           db_apply_valid;
  logic [5:0]     db_apply_srq;
  logic [15:0]    db_apply_diff;
  logic [2:0]     db_apply_grants;
  logic [2:0]     db_apply_granted;
  logic [15:0]    db_apply_posted;
  logic           reg_perform;
  logic           reg_clear_error;
  reg_state_t     reg_state;


  always_comb begin
    db_match_count = 3'd0;
    for (int k = 0; k < 4; k++)
      db_match_count = db_match_count + 3'(ix_req_valid[k] & (lane_srq[k] == db_held_srq));
  end

  always_comb begin
    if (!db_view.enable | db_view.error)
      db_grant_count = 3'd0;
    else if (db_match_count < db_view.landed_cap)
      db_grant_count = db_match_count;
    else
      db_grant_count = db_view.landed_cap;
  end

  assign db_diff = db_held_pi - db_view.consumer;

  // an index write on the same srq supersedes the doorbell
  assign db_cancel = reg_perform & (reg_select == SELECT_INDEX) & (reg_srq == db_held_srq);

  // the grants of the capture cycle and those that the held consumer index has
  // not yet absorbed are subtracted after the register, off the grant path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_apply_valid <= 1'b0;
      db_apply_srq <= 6'd0;
      db_apply_diff <= 16'd0;
      db_apply_grants <= 3'd0;
      db_apply_granted <= 3'd0;
    end else begin
      db_apply_valid <= db_held_valid & !db_cancel;
      db_apply_srq <= db_held_srq;
      db_apply_diff <= db_diff;
      db_apply_grants <= db_grant_count;
      db_apply_granted <= db_view.granted;
    end
  end

  assign db_apply_posted = db_apply_diff - 16'({1'b0, db_apply_grants} + {1'b0, db_apply_granted});

  // grants in the apply cycle already see the new posted count
  logic [2:0] db_posted_cap;
  logic [3:0] db_posted_at_least;

  assign db_posted_cap = (db_apply_posted > 16'd4) ? 3'd4 : db_apply_posted[2:0];
  assign db_posted_at_least = {db_posted_cap[2], db_posted_cap[2] | (db_posted_cap[1] & db_posted_cap[0]), db_posted_cap[2] | db_posted_cap[1], db_posted_cap != 3'd0};

  // refill pipeline registers
  logic        offer_sent;
  logic [5:0]  offer_sent_srq;
  logic        accept_pending;
  logic [5:0]  accept_srq;
  logic        withdraw_valid;
  logic [5:0]  withdraw_srq;

  // register port values shared by every srq, prepared in the look cycle
  logic [15:0] write_posted;
  logic [15:0] write_difference;
  logic        reg_held;

  logic [15:0] load_consumer;
  logic [15:0] load_posted;
  logic [15:0] load_limit;
  logic [5:0]  load_watermark;

  assign write_difference = reg_wdata[31:16] - reg_wdata[15:0];
  assign reg_held = reg_state != REG_IDLE;

  // reset loads zeros through the same path as a register write
  assign load_consumer = rst_n ? reg_wdata[15:0] : 16'd0;
  assign load_posted = rst_n ? write_posted : 16'd0;
  assign load_limit = rst_n ? reg_wdata[15:0] : 16'd0;
  assign load_watermark = rst_n ? reg_wdata[13:8] : 6'd0;

  // lane srq numbers predecoded in two halves, to keep the fanout of the request pins low
  logic [7:0] lane_high [4];
  logic [7:0] lane_low [4];

  for (genvar k = 0; k < 4; k++) begin : predecode
    for (genvar j = 0; j < 8; j++) begin : line
      assign lane_high[k][j] = ix_req_valid[k] & (lane_srq[k][5:3] == 3'(j));
      assign lane_low[k][j] = lane_srq[k][2:0] == 3'(j);
    end
  end

  // the srqs in groups of eight, each kept together with its share of every select
  for (genvar g = 0; g < GROUPS; g++) begin : group
    index_group #(
      .BASE  (8 * g),
      .COUNT ((SRQ_COUNT - 8 * g < 8) ? SRQ_COUNT - 8 * g : 8)
    ) u_group (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .lane_high          ({lane_high[3][g], lane_high[2][g], lane_high[1][g], lane_high[0][g]}),
      .lane_low           ({lane_low[3], lane_low[2], lane_low[1], lane_low[0]}),
      .lane_part          (lane_part[g]),
      .db_apply_valid     (db_apply_valid),
      .db_apply_srq       (db_apply_srq),
      .db_apply_posted    (db_apply_posted),
      .db_posted_at_least (db_posted_at_least),
      .offset_reset       (offset_reset),
      .pick_fire          (pick_fire),
      .pick_index         (pick_index),
      .accept_pending     (accept_pending),
      .accept_srq         (accept_srq),
      .ix_accept_valid    (ix_accept_valid),
      .ix_accept_count    (ix_accept_count),
      .withdraw_valid     (withdraw_valid),
      .withdraw_srq       (withdraw_srq),
      .ix_land_valid      (ix_land_valid),
      .ix_land_srq        (ix_land_srq),
      .ix_land_count      (ix_land_count),
      .ix_land_last       (ix_land_last),
      .ix_land_error      (ix_land_error),
      .need               (need[8*g +: 8]),
      .outstanding        (outstanding[8*g +: 8]),
      .reg_perform        (reg_perform),
      .reg_held           (reg_held),
      .reg_clear_error    (reg_clear_error),
      .reg_srq            (reg_srq),
      .reg_select         (reg_select),
      .reg_enable         (reg_wdata[0]),
      .load_consumer      (load_consumer),
      .load_posted        (load_posted),
      .load_limit         (load_limit),
      .load_watermark     (load_watermark),
      .reg_busy           (reg_busy[g]),
      .db_srq             (db_held_srq),
      .db_part            (db_part[g]),
      .read_srq           (read_srq),
      .read_part          (read_part[g]),
      .limit_event        (limit_line[8*g +: 8])
    );
  end

  assign limit_event = limit_line[SRQ_COUNT-1:0];
  always_comb begin
    db_view = '0;
    read_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      db_view = db_view | db_part[g];
      read_value = read_value | read_part[g];
    end
  end

  // lane reads: each group reads the low three bits of the srq number and its own line of
  // the high three; a number without an srq selects nothing and reads as disabled
  function automatic grant_view_t or_eight(input grant_view_t [7:0] value);
    return ((value[0] | value[1]) | (value[2] | value[3])) | ((value[4] | value[5]) | (value[6] | value[7]));
  endfunction

  for (genvar k = 0; k < 4; k++) begin : lane_read
    grant_view_t [7:0] part;

    for (genvar g = 0; g < 8; g++) begin : group_read
      if (g < GROUPS) begin : present
        assign part[g] = lane_part[g][k];
      end else begin : missing
        assign part[g] = '0;
      end
    end

    assign lane_view[k] = or_eight(part);
  end

  assign reg_busy_srq = |reg_busy;
  assign refill_idle = ~|outstanding;
  assign error_event = ix_land_valid & ix_land_error;
  assign error_srq = ix_land_srq;

  // round-robin pick; the lowest set bit of the candidates above the pointer,
  // and of all of them in the upper half, is found by halving
  function automatic logic [6:0] first_set(input logic [127:0] value);
    logic [127:0]      found;
    logic [127:0][6:0] position;
    found = value;
    position = '0;
    for (int level = 0; level < 7; level++) begin
      for (int j = 0; j < (128 >> (level + 1)); j++) begin
        position[j] = found[2*j] ? position[2*j] : (position[2*j+1] | 7'(1 << level));
        found[j] = found[2*j] | found[2*j+1];
      end
    end
    return {found[0], position[0][5:0]};
  endfunction

  logic                 pick_valid;
  logic [SRQ_COUNT-1:0] candidates;
  logic [SRQ_COUNT-1:0] above;
  logic [6:0]           chosen;
  logic                 pick_free;
  logic [5:0]           pick_pointer;
  logic                 b_valid;
  logic [5:0]           b_srq;
  logic                 b_advance;
  logic                 reg_look;

  assign reg_look = reg_state == REG_LOOK;
  assign b_advance = b_valid & !reg_look & context_grant;
  assign pick_free = !b_valid | b_advance;
  assign candidates = refill_enable ? need[SRQ_COUNT-1:0] : '0;

  assign above = {SRQ_COUNT{1'b1}} << ({1'b0, pick_pointer} + 7'd1);
  assign chosen = first_set({64'(candidates), 64'(candidates & above)});
  assign pick_index = chosen[5:0];
  assign pick_valid = chosen[6] & pick_free;

  // each group gates its srqs' pick lines with the free stage last, since the context grant comes late
  assign pick_fire = pick_valid;

  // pick, context read, offer
  logic        c_valid;
  logic [5:0]  c_srq;
  logic [15:0] c_consumer;
  logic [15:0] c_posted;
  logic [5:0]  c_fetch;
  logic [2:0]  c_granted;
  logic        c_clk;
  logic        offer_clk;

  assign read_srq = reg_look ? reg_srq : b_srq;
  assign context_request = b_valid & !reg_look;
  assign context_srq = b_srq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_srq <= 6'd0;
      pick_pointer <= 6'd0;
      c_valid <= 1'b0;
    end else begin
      if (pick_valid) begin
        b_valid <= 1'b1;
        b_srq <= pick_index;
        pick_pointer <= pick_index;
      end else if (b_advance) begin
        b_valid <= 1'b0;
      end
      c_valid <= b_advance;
    end
  end

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_advance | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    if (!rst_n) begin
      c_srq <= 6'd0;
      c_consumer <= 16'd0;
      c_posted <= 16'd0;
      c_fetch <= 6'd0;
      c_granted <= 3'd0;
    end else begin
      c_srq <= b_srq;
      c_consumer <= read_value.consumer;
      c_posted <= read_value.posted;
      c_fetch <= read_value.fetch;
      c_granted <= read_value.granted;
    end
  end

  // burst length; the grants not yet folded in cancel out of FI and of the
  // posted count ahead of it, and only the space needs them
  logic [15:0] fetch_index;
  logic [15:0] posted_ahead;
  logic [5:0]  ahead;
  logic [5:0]  space;
  logic [5:0]  boundary;
  logic [5:0]  room;
  logic        by_posted;
  logic [5:0]  count_raw;
  logic [5:0]  offer_count;

  assign fetch_index = c_consumer + {10'd0, c_fetch};
  assign posted_ahead = c_posted - {10'd0, c_fetch};
  assign ahead = (posted_ahead > 16'd32) ? 6'd33 : posted_ahead[5:0];
  assign space = 6'd32 - (c_fetch - 6'(c_granted));
  assign boundary = 6'd32 - {1'b0, fetch_index[4:0]};
  assign room = (space < boundary) ? space : boundary;
  assign by_posted = ahead <= room;
  assign count_raw = by_posted ? ahead : room;

  // a burst cut by space or the boundary ends on a full beat
  assign offer_count = (!by_posted & (fetch_index[0] ^ count_raw[0])) ? count_raw - 6'd1 : count_raw;

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (c_valid | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (!rst_n) begin
      ix_offer_srq <= 6'd0;
      ix_offer_index <= 16'd0;
      ix_offer_count <= 6'd0;
      ix_offer_context <= 64'd0;
    end else begin
      ix_offer_srq <= c_srq;
      ix_offer_index <= fetch_index;
      ix_offer_count <= offer_count;
      ix_offer_context <= context_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ix_offer_valid <= 1'b0;
      withdraw_valid <= 1'b0;
      withdraw_srq <= 6'd0;
      offer_sent <= 1'b0;
      offer_sent_srq <= 6'd0;
      accept_pending <= 1'b0;
      accept_srq <= 6'd0;
    end else begin
      ix_offer_valid <= c_valid & (offer_count != 6'd0);
      withdraw_valid <= c_valid & (offer_count == 6'd0);
      withdraw_srq <= c_srq;
      offer_sent <= ix_offer_valid;
      offer_sent_srq <= ix_offer_srq;
      accept_pending <= offer_sent;
      accept_srq <= offer_sent_srq;
    end
  end

  // register port; index reads add their offsets a cycle after the look
  logic        reg_wait;
  logic        look_clk;
  logic [15:0] look_consumer;
  logic [15:0] look_posted;
  logic [5:0]  look_fetch;
  logic [5:0]  look_landed;
  logic [2:0]  look_granted;
  logic [31:0] config_data;
  logic [31:0] index_data;

  assign config_data = (reg_select == SELECT_CTRL) ? {15'd0, read_value.armed, 2'd0, read_value.watermark, 6'd0, read_value.error, read_value.enable}
                                                   : {16'd0, read_value.limit};

  clock_gate u_look_gate (
    .clk         (clk),
    .enable      (reg_look | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    if (!rst_n) begin
      look_consumer <= 16'd0;
      look_posted <= 16'd0;
      look_fetch <= 6'd0;
      look_landed <= 6'd0;
      look_granted <= 3'd0;
    end else begin
      look_consumer <= read_value.consumer;
      look_posted <= read_value.posted;
      look_fetch <= read_value.fetch;
      look_landed <= read_value.landed;
      look_granted <= read_value.granted;
    end
  end

  assign index_data = (reg_select == SELECT_INDEX) ? {look_consumer + look_posted, look_consumer + 16'(look_granted)}
                                                   : {look_consumer + {10'd0, look_fetch}, look_consumer + {10'd0, look_landed}};

  assign reg_perform = reg_state == REG_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_state <= REG_IDLE;
      reg_wait <= 1'b0;
      reg_clear_error <= 1'b0;
      write_posted <= 16'd0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_done <= 1'b0;
      case (reg_state)
        REG_IDLE: begin
          if (reg_valid & !reg_done)
            reg_state <= REG_LOOK;
        end
        REG_LOOK: begin
          reg_rdata <= config_data;
          write_posted <= write_difference;
          reg_clear_error <= reg_wdata[1] & read_value.error;
          reg_wait <= (reg_select == SELECT_CTRL) & ((read_value.enable & !reg_wdata[0]) | (reg_wdata[1] & read_value.error));
          if (!reg_write & reg_select[1]) begin
            reg_state <= REG_REPLY;
          end else if (!reg_write) begin
            reg_done <= 1'b1;
            reg_error <= 1'b0;
            reg_state <= REG_IDLE;
          end else if ((reg_select == SELECT_FETCH) | ((reg_select == SELECT_INDEX) & read_value.enable)) begin
            reg_done <= 1'b1;
            reg_error <= 1'b1;
            reg_state <= REG_IDLE;
          end else begin
            reg_state <= REG_WAIT;
          end
        end
        REG_REPLY: begin
          reg_rdata <= index_data;
          reg_done <= 1'b1;
          reg_error <= 1'b0;
          reg_state <= REG_IDLE;
        end
        REG_WAIT: begin
          // a write that clears enable or error waits for the burst to end, unless it is abandoned
          if (!reg_valid)
            reg_state <= REG_IDLE;
          else if (!(reg_wait & reg_busy_srq))
            reg_state <= REG_WRITE;
        end
        default: begin
          reg_done <= 1'b1;
          reg_error <= 1'b0;
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

endmodule
