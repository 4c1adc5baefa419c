module context_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_address,
  input  logic [63:0] bist_wdata,

  input  logic        copy_request,
  input  logic [5:0]  copy_word,
  output logic        copy_grant,
  input  logic        copy_map_valid,
  input  logic [7:0]  copy_map_qpn,
  input  logic [15:0] copy_map_entry,

  input  logic        ring_valid,
  input  logic        ring_write,
  input  logic [6:0]  ring_address,
  input  logic [3:0]  ring_mask,
  input  logic [63:0] ring_wdata,
  output logic        ring_done,
  input  logic        map_hold,
  input  logic        map_live,

  input  logic        pick_request,
  input  logic [5:0]  pick_srq,
  output logic        pick_grant,

  output logic [63:0] read_data,

  output logic        map_wr_valid,
  output logic [7:0]  map_wr_qpn,
  output logic [15:0] map_wr_entry
);

  logic        ring_active;
  logic        ring_start;
  logic        ring_blocked;
  logic        ring_store;
  logic [63:0] merged;
  logic [1:0]  quarter;
  logic        ring_map_valid;
  logic [7:0]  ring_map_qpn;
  logic [15:0] ring_map_entry;
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_address;
  logic [63:0] ram_wdata;

  // a map write waits while the wake copy owns the map
  assign ring_blocked = bist_active | copy_request | (ring_write & ring_address[6] & map_hold);
  assign ring_start = !ring_active & ring_valid & !ring_blocked;

  // a ring write stores the merged word in the cycle its read data arrives
  assign ring_store = ring_active & ring_write;
  assign ring_done = ring_active;

  assign copy_grant = copy_request & !bist_active & !ring_store;
  assign pick_grant = pick_request & !bist_active & !copy_request & !ring_start & !ring_store;

  for (genvar q = 0; q < 4; q++) begin : lane
    assign merged[16*q +: 16] = ring_mask[q] ? ring_wdata[16*q +: 16] : read_data[16*q +: 16];
  end

  always_comb begin
    quarter = 2'd0;
    for (int q = 0; q < 4; q++) begin
      if (ring_mask[q])
        quarter = 2'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_active <= 1'b0;
    else
      ring_active <= ring_start;
  end

  // port mux in priority order
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_address = 7'd0;
    ram_wdata = merged;
    if (bist_active) begin
      ram_ce = bist_ce;
      ram_we = bist_we;
      ram_address = bist_address;
      ram_wdata = bist_wdata;
    end else if (ring_store) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_address = ring_address;
    end else if (copy_request) begin
      ram_ce = 1'b1;
      ram_address = {1'b1, copy_word};
    end else if (ring_start) begin
      ram_ce = 1'b1;
      ram_address = ring_address;
    end else if (pick_request) begin
      ram_ce = 1'b1;
      ram_address = {1'b0, pick_srq};
    end
  end

  ram_128x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (read_data)
  );

  // map write bus, from the ring or the wake copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_map_valid <= 1'b0;
      ring_map_qpn <= 8'd0;
      ring_map_entry <= 16'd0;
    end else begin
      ring_map_valid <= ring_store & ring_address[6] & map_live;
      if (ring_store) begin
        ring_map_qpn <= {ring_address[5:0], quarter};
        ring_map_entry <= ring_wdata[16*quarter +: 16];
      end
    end
  end

  assign map_wr_valid = ring_map_valid | copy_map_valid;
  assign map_wr_qpn = ring_map_valid ? ring_map_qpn : copy_map_qpn;
  assign map_wr_entry = ring_map_valid ? ring_map_entry : copy_map_entry;

endmodule
