module index_file #(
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

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_EMPTY = 3'd1;
  localparam logic [2:0] STATUS_MISS = 3'd2;
  localparam logic [2:0] STATUS_NOMAP = 3'd3;
  localparam logic [2:0] STATUS_ERROR = 3'd4;

  localparam logic [1:0] SELECT_CTRL = 2'd0;
  localparam logic [1:0] SELECT_LIMIT = 2'd1;
  localparam logic [1:0] SELECT_INDEX = 2'd2;
  localparam logic [1:0] SELECT_FETCH = 2'd3;

  // the few bits of an srq that a grant reads
  typedef struct packed {
    logic       enable;
    logic       error;
    logic [3:0] landed_over;
    logic [3:0] posted_over;
    logic [4:0] slot;
  } grant_view_t;

  // the wide reads take the held registers and the grants not yet folded in,
  // so that no adder stands in front of a select
  typedef struct packed {
    logic        enable;
    logic        error;
    logic [2:0]  landed_cap;
    logic [2:0]  granted;
    logic [15:0] consumer;
  } doorbell_view_t;

  typedef struct packed {
    logic        enable;
    logic        error;
    logic        armed;
    logic [5:0]  watermark;
    logic [15:0] limit;
    logic [2:0]  granted;
    logic [15:0] consumer;
    logic [15:0] posted;
    logic [5:0]  fetch;
    logic [5:0]  landed;
  } read_view_t;

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_LOOK,
    REG_REPLY,
    REG_WAIT,
    REG_WRITE
  } reg_state_t;

  grant_view_t    grant_view [SRQ_COUNT];
  doorbell_view_t doorbell_view [SRQ_COUNT];
  read_view_t     read_view [SRQ_COUNT];

  logic [SRQ_COUNT-1:0] need;
  logic [SRQ_COUNT-1:0] need_ready;
  logic [SRQ_COUNT-1:0] need_ready_held;
  logic [SRQ_COUNT-1:0] outstanding;
  logic [SRQ_COUNT-1:0] pick_hit;

  // lane requests
  logic [5:0]  lane_srq [4];
  grant_view_t lane_view [4];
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
  logic        db_held_valid;
  logic [5:0]  db_held_srq;
  logic [15:0] db_held_pi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_ready <= 1'b0;
      db_held_valid <= 1'b0;
      db_held_srq <= 6'd0;
      db_held_pi <= 16'd0;
    end else begin
      db_ready <= 1'b1;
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

  logic [SRQ_COUNT-1:0] reg_line;
  logic [15:0] load_consumer;
  logic [15:0] load_posted;
  logic [15:0] load_limit;
  logic [5:0]  load_watermark;

  assign write_difference = reg_wdata[31:16] - reg_wdata[15:0];
  assign reg_held = reg_state != REG_IDLE;

  for (genvar i = 0; i < SRQ_COUNT; i++) begin : reg_decode
    assign reg_line[i] = reg_srq == 6'(i);
  end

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

  // per srq state
  for (genvar i = 0; i < SRQ_COUNT; i++) begin : srq
    logic [15:0] consumer_held;
    logic [15:0] posted_held;
    logic [5:0]  fetch_held;
    logic [5:0]  landed_held;
    logic [3:0]  taken_held;
    logic [15:0] limit;
    logic [5:0]  watermark;
    logic        enabled;
    logic        stopped;
    logic        busy;
    logic        armed;

    logic [2:0]  granted;
    logic [15:0] consumer;
    logic [15:0] posted;
    logic [5:0]  fetch;
    logic [5:0]  landed;
    logic [2:0]  landed_cap;
    logic [2:0]  posted_cap;
    logic [3:0]  lane_hit;
    logic [3:0]  matched;
    logic [3:0]  landed_at_least;
    logic [3:0]  posted_at_least;
    logic [3:0]  taken;
    logic        doorbell_hit;
    logic        land_hit;
    logic        accept_hit;
    logic        write_hit;
    logic        index_write;
    logic        ctrl_write;
    logic        limit_write;
    logic        error_clear;
    logic        land_error;
    logic        burst_end;
    logic        accept_missed;
    logic [5:0]  landed_next;
    logic        limit_fire;
    logic        index_load;
    logic        index_enable;
    logic        index_clk;
    logic        limit_clk;
    logic        watermark_clk;

    // the grants of the last clocked cycle are held as a thermometer and folded in here, so the
    // grant path ends at taken_held and every other register is loaded from registers
    assign granted = {taken_held[3], taken_held[1] & !taken_held[3], (taken_held[0] & !taken_held[1]) | (taken_held[2] & !taken_held[3])};
    assign consumer = consumer_held + 16'(granted);
    assign posted = posted_held - 16'(granted);
    assign fetch = fetch_held - 6'(granted);
    assign landed = landed_held - 6'(granted);
    assign landed_cap = (landed > 6'd4) ? 3'd4 : landed[2:0];
    assign posted_cap = (posted > 16'd4) ? 3'd4 : posted[2:0];
    assign landed_at_least = {landed_cap[2], landed_cap[2] | (landed_cap[1] & landed_cap[0]), landed_cap[2] | landed_cap[1], landed_cap != 3'd0};
    assign posted_at_least = doorbell_hit ? db_posted_at_least
                                          : {posted_cap[2], posted_cap[2] | (posted_cap[1] & posted_cap[0]), posted_cap[2] | posted_cap[1], posted_cap != 3'd0};

    for (genvar k = 0; k < 4; k++) begin : match
      assign lane_hit[k] = lane_high[k][i / 8] & lane_low[k][i % 8];
    end

    // grants as a thermometer: at least n lanes matched and at least n landed
    assign matched[0] = |lane_hit;
    assign matched[1] = (lane_hit[0] & lane_hit[1]) | (lane_hit[0] & lane_hit[2]) | (lane_hit[0] & lane_hit[3])
                      | (lane_hit[1] & lane_hit[2]) | (lane_hit[1] & lane_hit[3]) | (lane_hit[2] & lane_hit[3]);
    assign matched[2] = (lane_hit[0] & lane_hit[1] & lane_hit[2]) | (lane_hit[0] & lane_hit[1] & lane_hit[3])
                      | (lane_hit[0] & lane_hit[2] & lane_hit[3]) | (lane_hit[1] & lane_hit[2] & lane_hit[3]);
    assign matched[3] = &lane_hit;
    assign taken = matched & landed_at_least & {4{enabled & !stopped}};

    assign doorbell_hit = db_apply_valid & (db_apply_srq == 6'(i));
    assign land_hit = ix_land_valid & (ix_land_srq == 6'(i));
    assign accept_hit = accept_pending & ix_accept_valid & (accept_srq == 6'(i));
    assign write_hit = reg_perform & reg_line[i];
    assign index_write = write_hit & (reg_select == SELECT_INDEX);
    assign ctrl_write = write_hit & (reg_select == SELECT_CTRL);
    assign limit_write = write_hit & (reg_select == SELECT_LIMIT);
    assign error_clear = ctrl_write & reg_clear_error;
    assign land_error = land_hit & ix_land_error;
    assign landed_next = landed + ((land_hit) ? 6'(ix_land_count) : 6'd0);

    // index group
    assign index_load = index_write | !rst_n;
    assign index_enable = index_load | (|lane_hit) | doorbell_hit | land_hit | accept_hit | error_clear | offset_reset;

    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (index_enable),
      .test_enable (scan_en),
      .clk_gated   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      if (index_load) begin
        consumer_held <= load_consumer;
        posted_held <= load_posted;
        fetch_held <= 6'd0;
        landed_held <= 6'd0;
        taken_held <= 4'd0;
      end else begin
        consumer_held <= consumer;
        posted_held <= doorbell_hit ? db_apply_posted : posted;
        taken_held <= taken;
        if (offset_reset) begin
          fetch_held <= 6'd0;
          landed_held <= 6'd0;
        end else begin
          landed_held <= landed_next;
          if (error_clear | land_error)
            fetch_held <= landed_next;
          else
            fetch_held <= fetch + ((accept_hit) ? ix_accept_count : 6'd0);
        end
      end
    end

    // limit and watermark, each loaded from the register port
    clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_write | !rst_n),
      .test_enable (scan_en),
      .clk_gated   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      limit <= load_limit;
    end

    clock_gate u_watermark_gate (
      .clk         (clk),
      .enable      (ctrl_write | !rst_n),
      .test_enable (scan_en),
      .clk_gated   (watermark_clk)
    );

    always_ff @(posedge watermark_clk) begin
      watermark <= load_watermark;
    end

    // flags
    // an offer left unanswered counts as declined
    assign accept_missed = accept_pending & !ix_accept_valid & (accept_srq == 6'(i));
    assign burst_end = (withdraw_valid & (withdraw_srq == 6'(i))) | accept_missed | (accept_hit & (ix_accept_count == 6'd0)) | (land_hit & ix_land_last);
    assign limit_fire = enabled & armed & (posted < limit);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enabled <= 1'b0;
        stopped <= 1'b0;
        busy <= 1'b0;
        armed <= 1'b0;
      end else begin
        if (ctrl_write)
          enabled <= reg_wdata[0];

        if (index_write | error_clear)
          stopped <= 1'b0;
        else if (land_error)
          stopped <= 1'b1;

        if (offset_reset)
          busy <= 1'b0;
        else if (pick_hit[i])
          busy <= 1'b1;
        else if (burst_end)
          busy <= 1'b0;

        if (limit_write)
          armed <= 1'b1;
        else if (index_write | limit_fire)
          armed <= 1'b0;
      end
    end

    // refill need: the index tests are registered, the flags are live, and the srq that a
    // register access holds is left out
    assign need_ready[i] = ((|posted[15:6]) | (posted[5:0] > fetch)) & (fetch < watermark) & !fetch[5]
                         & !((fetch == 6'd31) & consumer[0]);
    assign need[i] = need_ready_held[i] & enabled & !stopped & !busy & !(reg_held & reg_line[i]);

    assign limit_event[i] = limit_fire;
    assign outstanding[i] = busy;

    assign grant_view[i] = '{enable: enabled, error: stopped, landed_over: landed_at_least, posted_over: posted_at_least, slot: consumer[4:0]};
    assign doorbell_view[i] = '{enable: enabled, error: stopped, landed_cap: landed_cap, granted: granted, consumer: consumer_held};
    assign read_view[i] = '{enable: enabled, error: stopped, armed: armed, watermark: watermark, limit: limit, granted: granted,
                            consumer: consumer_held, posted: posted_held, fetch: fetch_held, landed: landed_held};
  end

  // srq state read through one-hot selects; a number without an srq selects nothing and reads as disabled
  function automatic grant_view_t or_eight(input grant_view_t value [8]);
    return ((value[0] | value[1]) | (value[2] | value[3])) | ((value[4] | value[5]) | (value[6] | value[7]));
  endfunction

  logic [SRQ_COUNT-1:0] db_select;
  logic [SRQ_COUNT-1:0] read_select;
  logic [5:0]           read_srq;
  read_view_t           read_value;
  logic                 reg_busy_srq;

  for (genvar i = 0; i < SRQ_COUNT; i++) begin : select
    assign db_select[i] = db_held_srq == 6'(i);
    assign read_select[i] = read_srq == 6'(i);
  end

  // lane reads: low three bits of the srq number within a group of eight, then the group
  for (genvar k = 0; k < 4; k++) begin : lane_read
    grant_view_t entry [8][8];
    grant_view_t group [8];
    grant_view_t part [8];

    for (genvar g = 0; g < 8; g++) begin : group_read
      for (genvar j = 0; j < 8; j++) begin : entry_read
        if (8 * g + j < SRQ_COUNT) begin : present
          assign entry[g][j] = lane_low[k][j] ? grant_view[8 * g + j] : '0;
        end else begin : missing
          assign entry[g][j] = '0;
        end
      end
      assign group[g] = or_eight(entry[g]);
      assign part[g] = lane_high[k][g] ? group[g] : '0;
    end

    assign lane_view[k] = or_eight(part);
  end

  always_comb begin
    db_view = '0;
    for (int i = 0; i < SRQ_COUNT; i++) begin
      if (db_select[i])
        db_view = db_view | doorbell_view[i];
    end
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < SRQ_COUNT; i++) begin
      if (read_select[i])
        read_value = read_value | read_view[i];
    end
  end

  assign reg_busy_srq = |(outstanding & reg_line);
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
  logic [SRQ_COUNT-1:0] pick_one;
  logic                 pick_free;
  logic [5:0]           pick_index;
  logic [5:0]           pick_pointer;
  logic                 b_valid;
  logic [5:0]           b_srq;
  logic                 b_advance;
  logic                 reg_look;

  assign reg_look = reg_state == REG_LOOK;
  assign b_advance = b_valid & !reg_look & context_grant;
  assign pick_free = !b_valid | b_advance;
  assign candidates = refill_enable ? need : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      need_ready_held <= '0;
    else
      need_ready_held <= need_ready;
  end

  assign above = {SRQ_COUNT{1'b1}} << ({1'b0, pick_pointer} + 7'd1);
  assign chosen = first_set({64'(candidates), 64'(candidates & above)});
  assign pick_index = chosen[5:0];
  assign pick_valid = chosen[6] & pick_free;

  for (genvar i = 0; i < SRQ_COUNT; i++) begin : pick_line
    assign pick_one[i] = chosen[6] & (pick_index == 6'(i));
  end

  // the free stage gates the pick last, since the context grant comes late
  assign pick_hit = pick_free ? pick_one : '0;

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
          // a write that clears enable or error waits for the burst to end
          if (!(reg_wait & reg_busy_srq))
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
