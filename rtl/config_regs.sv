module config_regs #(
  parameter int SRQ_COUNT = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic [1:0]  access_status,

  output logic        lane_enable,
  output logic        bist_request,
  input  logic        bist_allowed,
  input  logic        awake,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [5:0]  reg_srq,
  output logic [1:0]  reg_select,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata,

  output logic        context_valid,
  output logic        context_write,
  output logic [6:0]  context_address,
  output logic [3:0]  context_mask,
  output logic [63:0] context_wdata,
  input  logic        context_done,
  input  logic [63:0] context_rdata
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SRQ,
    ACCESS_CONTEXT,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          request_write;
  logic [11:0]   request_address;
  logic [31:0]   request_wdata;
  logic          local_space;
  logic          srq_space;
  logic          context_space;
  logic          map_space;
  logic          srq_present;
  logic          context_present;
  logic [15:0]   map_entry;
  logic [31:0]   context_half;
  logic [6:0]    map_read;
  logic [31:0]   local_rdata;
  logic          local_error;
  logic          bist_write;
  logic          abandon;

  // address decode
  assign local_space = request_address[11:2] == 10'd0;
  assign srq_space = request_address[11:8] == 4'h1;
  assign context_space = request_address[11:7] == 5'b01000;
  assign map_space = request_address[11:8] == 4'h8;
  assign srq_present = 7'(request_address[7:2]) < 7'(SRQ_COUNT);
  assign context_present = 7'(request_address[6:1]) < 7'(SRQ_COUNT);

  assign reg_valid = state == ACCESS_SRQ;
  assign reg_write = request_write;
  assign reg_srq = request_address[7:2];
  assign reg_select = request_address[1:0];
  assign reg_wdata = request_wdata;

  // context words and map entries are written as a read and a write of the context ram
  assign map_entry = {request_wdata[15], 9'd0, request_wdata[5:0]};
  assign context_valid = state == ACCESS_CONTEXT;
  assign context_write = request_write;
  assign context_address = map_space ? {1'b1, request_address[7:2]} : {1'b0, request_address[6:1]};
  assign context_mask = map_space ? (4'b0001 << request_address[1:0]) : (request_address[0] ? 4'b1100 : 4'b0011);
  assign context_wdata = map_space ? {4{map_entry}} : {2{request_wdata}};
  assign context_half = request_address[0] ? context_rdata[63:32] : context_rdata[31:0];
  assign map_read = {context_rdata[16*request_address[1:0] + 15], context_rdata[16*request_address[1:0] +: 6]};

  // local registers
  assign bist_write = request_write & (request_address[1:0] == 2'd3) & request_wdata[0];

  // the power controller takes the start at the edge that checks bist_allowed
  assign bist_request = (state == ACCESS_DECODE) & access_request & local_space & bist_write & bist_allowed;

  // a ring reset drops the request, and an access not yet performed is abandoned
  assign abandon = !access_request;

  always_comb begin
    local_rdata = 32'd0;
    local_error = 1'b0;
    case (request_address[1:0])
      2'd0: begin
        local_rdata = {16'd0, 8'd1, 8'(SRQ_COUNT)};
        local_error = request_write;
      end
      2'd1: begin
        local_rdata = {31'd0, lane_enable};
      end
      2'd2: begin
        local_rdata = {28'd0, bist_fail, bist_done, bist_busy, awake};
        local_error = request_write;
      end
      default: begin
        local_error = bist_write & !bist_allowed;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      lane_enable <= 1'b0;
      access_rdata <= 32'd0;
      access_status <= 2'd0;
      request_write <= 1'b0;
      request_address <= 12'd0;
      request_wdata <= 32'd0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            request_write <= access_write;
            request_address <= access_address;
            request_wdata <= access_wdata;
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (abandon) begin
            state <= ACCESS_IDLE;
          end else if (local_space) begin
            access_rdata <= local_rdata;
            access_status <= local_error ? STATUS_ERROR : STATUS_DONE;
            if (request_write & (request_address[1:0] == 2'd1))
              lane_enable <= request_wdata[0];
            if (bist_write & bist_allowed)
              lane_enable <= 1'b0;
            state <= ACCESS_DONE;
          end else if (srq_space & srq_present) begin
            state <= ACCESS_SRQ;
          end else if ((context_space & context_present) | map_space) begin
            state <= ACCESS_CONTEXT;
          end else begin
            access_rdata <= 32'd0;
            access_status <= STATUS_ERROR;
            state <= ACCESS_DONE;
          end
        end
        ACCESS_SRQ: begin
          if (reg_done) begin
            access_rdata <= reg_rdata;
            access_status <= reg_error ? STATUS_ERROR : STATUS_DONE;
            state <= ACCESS_DONE;
          end else if (abandon) begin
            state <= ACCESS_IDLE;
          end
        end
        ACCESS_CONTEXT: begin
          if (context_done) begin
            access_rdata <= map_space ? {16'd0, map_read[6], 9'd0, map_read[5:0]} : context_half;
            access_status <= STATUS_DONE;
            state <= ACCESS_DONE;
          end else if (abandon) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign access_done = state == ACCESS_DONE;

endmodule
