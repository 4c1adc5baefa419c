module power_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        pm_sleep_req,
  output logic        pm_sleep_ack,

  output logic        clamp_open,
  output logic        pf_clock_enable,
  output logic        pf_rst_n,
  output logic        awake,

  input  logic        lane_enable,
  output logic        pf_lane_enable,
  output logic        refill_enable,
  input  logic        pf_idle,
  input  logic        refill_idle,
  output logic        offset_reset,

  input  logic        bist_request,
  output logic        bist_allowed,
  output logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        pf_bist_done,
  input  logic        pf_bist_fail,
  input  logic        ao_bist_done,
  input  logic        ao_bist_fail,

  output logic        map_hold,
  output logic        map_live,
  output logic        copy_request,
  output logic [5:0]  copy_word,
  input  logic        copy_grant,
  input  logic [63:0] copy_data,
  output logic        copy_map_valid,
  output logic [7:0]  copy_map_qpn,
  output logic [15:0] copy_map_entry
);

  typedef enum logic [3:0] {
    POWER_OFF,
    POWER_SLEEP,
    POWER_WAKE_RESET,
    POWER_WAKE_COPY,
    POWER_RUN,
    POWER_DRAIN,
    POWER_BIST_DRAIN,
    POWER_BIST_START,
    POWER_BIST_CLEAR,
    POWER_BIST_WAIT
  } power_state_t;

  typedef enum logic [1:0] {
    COPY_READ,
    COPY_CAPTURE,
    COPY_WRITE
  } copy_step_t;

  power_state_t state;
  copy_step_t   copy_step;
  logic         sleep_request;
  logic [3:0]   count;
  logic         count_done;
  logic         drained;
  logic         clamp_q;
  logic         clock_q;
  logic         release_q;
  logic         copy_done;
  logic [1:0]   copy_entry;
  logic [27:0]  copy_buffer;
  logic [6:0]   entry_bits;

  sync_2ff #(
    .WIDTH (1)
  ) u_sleep_sync (
    .clk (clk),
    .d   (pm_sleep_req),
    .q   (sleep_request)
  );

  assign count_done = count == 4'd15;
  assign drained = count_done & pf_idle & refill_idle;
  assign copy_done = (copy_step == COPY_WRITE) & (copy_entry == 2'd3) & (copy_word == 6'd63);

  // sleep and wake sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= POWER_OFF;
      count <= 4'd0;
      clamp_q <= 1'b0;
      clock_q <= 1'b0;
      release_q <= 1'b0;
      pm_sleep_ack <= 1'b0;
      offset_reset <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      offset_reset <= 1'b0;
      if (count_done)
        count <= count;
      else
        count <= count + 4'd1;

      case (state)
        POWER_OFF: begin
          count <= 4'd0;
          if (sleep_request) begin
            pm_sleep_ack <= 1'b1;
            state <= POWER_SLEEP;
          end else begin
            clock_q <= 1'b1;
            state <= POWER_WAKE_RESET;
          end
        end
        POWER_SLEEP: begin
          count <= 4'd0;
          if (!sleep_request) begin
            clock_q <= 1'b1;
            state <= POWER_WAKE_RESET;
          end
        end
        POWER_WAKE_RESET: begin
          if (count_done) begin
            release_q <= 1'b1;
            offset_reset <= 1'b1;
            state <= POWER_WAKE_COPY;
          end
        end
        POWER_WAKE_COPY: begin
          if (copy_done) begin
            clamp_q <= 1'b1;
            pm_sleep_ack <= 1'b0;
            state <= POWER_RUN;
          end
        end
        POWER_RUN: begin
          count <= 4'd0;
          if (bist_request) begin
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            state <= POWER_BIST_DRAIN;
          end
          else if (sleep_request)
            state <= POWER_DRAIN;
        end
        POWER_DRAIN: begin
          if (drained) begin
            clamp_q <= 1'b0;
            clock_q <= 1'b0;
            release_q <= 1'b0;
            pm_sleep_ack <= 1'b1;
            state <= POWER_SLEEP;
          end
        end
        POWER_BIST_DRAIN: begin
          if (drained) begin
            bist_busy <= 1'b1;
            state <= POWER_BIST_START;
          end
        end
        POWER_BIST_START: begin
          state <= POWER_BIST_CLEAR;
        end
        POWER_BIST_CLEAR: begin
          if (!pf_bist_done)
            state <= POWER_BIST_WAIT;
        end
        default: begin
          if (pf_bist_done & ao_bist_done) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_fail <= pf_bist_fail | ao_bist_fail;
            offset_reset <= 1'b1;
            state <= POWER_RUN;
          end
        end
      endcase
    end
  end

  // lanes and refill run only in the working state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_lane_enable <= 1'b0;
      refill_enable <= 1'b0;
    end else begin
      pf_lane_enable <= (state == POWER_RUN) & lane_enable;
      refill_enable <= (state == POWER_RUN) & lane_enable;
    end
  end

  assign bist_allowed = state == POWER_RUN;
  assign bist_start = state == POWER_BIST_START;
  assign awake = clamp_q;
  assign map_hold = (state == POWER_WAKE_RESET) | (state == POWER_WAKE_COPY);
  assign map_live = (state == POWER_RUN) | (state == POWER_DRAIN) | (state == POWER_BIST_DRAIN);

  // scan holds the partition open, clocked and under the top reset. Outside test mode the clamps
  // close and the partition's reset asserts with the top's reset, ahead of the edge that resets
  // their registers, so that no port takes a transfer at that edge.
  assign clamp_open = (clamp_q & rst_n) | test_mode;
  assign pf_clock_enable = clock_q | test_mode;
  assign pf_rst_n = test_mode ? rst_n : (release_q & rst_n);

  // map copy, one context word read and four map entries written per step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_step <= COPY_READ;
      copy_word <= 6'd0;
      copy_entry <= 2'd0;
      copy_buffer <= 28'd0;
    end else if (state != POWER_WAKE_COPY) begin
      copy_step <= COPY_READ;
      copy_word <= 6'd0;
      copy_entry <= 2'd0;
    end else begin
      case (copy_step)
        COPY_READ: begin
          if (copy_grant)
            copy_step <= COPY_CAPTURE;
        end
        COPY_CAPTURE: begin
          for (int e = 0; e < 4; e++)
            copy_buffer[7*e +: 7] <= {copy_data[16*e+15], copy_data[16*e +: 6]};
          copy_entry <= 2'd0;
          copy_step <= COPY_WRITE;
        end
        default: begin
          copy_entry <= copy_entry + 2'd1;
          if (copy_entry == 2'd3) begin
            copy_word <= copy_word + 6'd1;
            copy_step <= COPY_READ;
          end
        end
      endcase
    end
  end

  assign entry_bits = copy_buffer[7*copy_entry +: 7];
  assign copy_request = (state == POWER_WAKE_COPY) & (copy_step == COPY_READ);
  assign copy_map_valid = (state == POWER_WAKE_COPY) & (copy_step == COPY_WRITE);
  assign copy_map_qpn = {copy_word, copy_entry};
  assign copy_map_entry = {entry_bits[6], 9'd0, entry_bits[5:0]};

endmodule
