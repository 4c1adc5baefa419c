module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic [1:0]  access_status
);

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ACCESS,
    NODE_SEND
  } node_state_t;

  node_state_t state;
  logic [63:0] rx_data;
  logic [2:0]  rx_count;
  logic        rx_complete;
  logic [63:0] tx_data;
  logic [2:0]  tx_count;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        forward;
  logic        respond;
  logic        tx_enable;
  logic        rx_clk;
  logic        tx_clk;

  // frame receive, most significant byte first
  clock_gate u_rx_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid | !ring_rst_n),
    .test_enable (scan_en),
    .clk_gated   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    if (!ring_rst_n)
      rx_data <= 64'd0;
    else
      rx_data <= {rx_data[55:0], ring_in_data};
  end

  // a frame that breaks off early is dropped
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_count <= 3'd0;
      rx_complete <= 1'b0;
    end else begin
      rx_complete <= ring_in_valid & (rx_count == 3'd7);
      if (ring_in_valid)
        rx_count <= rx_count + 3'd1;
      else
        rx_count <= 3'd0;
    end
  end

  // frames that arrive while the node is busy are dropped
  assign forward = (state == NODE_IDLE) & rx_complete & (rx_data[63:56] != 8'd0);
  assign respond = (state == NODE_ACCESS) & request & acknowledge_sync;
  assign tx_enable = !ring_rst_n | ((state == NODE_IDLE) & rx_complete) | respond | (state == NODE_SEND);

  clock_gate u_tx_gate (
    .clk         (ring_clk),
    .enable      (tx_enable),
    .test_enable (scan_en),
    .clk_gated   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (!ring_rst_n) begin
      tx_data <= 64'd0;
    end else if (state == NODE_SEND) begin
      tx_data <= {tx_data[55:0], 8'd0};
    end else if (respond) begin
      tx_data[63:56] <= 8'hff;
      if (!tx_data[55])
        tx_data[39:8] <= access_rdata;
      tx_data[7:0] <= {6'd0, access_status};
    end else if (forward) begin
      tx_data <= {rx_data[63:56] - 8'd1, rx_data[55:0]};
    end else begin
      tx_data <= rx_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      tx_count <= 3'd0;
      request <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= state == NODE_SEND;
      ring_out_data <= (state == NODE_SEND) ? tx_data[63:56] : 8'd0;
      case (state)
        NODE_IDLE: begin
          tx_count <= 3'd0;
          if (forward)
            state <= NODE_SEND;
          else if (rx_complete)
            state <= NODE_ACCESS;
        end
        NODE_ACCESS: begin
          // a new request waits until the last acknowledge has dropped
          if (!request & !acknowledge_sync)
            request <= 1'b1;
          if (respond) begin
            request <= 1'b0;
            state <= NODE_SEND;
          end
        end
        default: begin
          tx_count <= tx_count + 3'd1;
          if (tx_count == 3'd7)
            state <= NODE_IDLE;
        end
      endcase
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // clk side of the handshake; the frame fields stay still while the request is high
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // an access that finishes after a ring reset dropped its request is not acknowledged, since the
  // acknowledge would answer the next request
  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (access_done & request_sync)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  assign access_valid = request_sync & !acknowledge;
  assign access_request = request_sync;
  assign access_write = tx_data[55];
  assign access_address = {tx_data[51:48], tx_data[47:40]};
  assign access_wdata = tx_data[39:8];

endmodule
