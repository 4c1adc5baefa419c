module map_ram (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_qpn,
  output logic        read_valid,
  output logic [5:0]  read_srq,

  input  logic        write_enable,
  input  logic [7:0]  write_qpn,
  input  logic [15:0] write_entry,

  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;

  // a write takes the ram for its cycle and the lane holds its lookup
  always_comb begin
    if (bist_active) begin
      ce = bist_ce;
      we = bist_we;
      addr = bist_addr;
      wdata = {32{bist_data}};
    end else begin
      ce = read_enable | write_enable;
      we = write_enable;
      addr = write_enable ? write_qpn : read_qpn;
      wdata = {16'd0, write_entry};
    end
  end

  ram_256x32 u_ram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  assign read_valid = rdata[15];
  assign read_srq = rdata[5:0];

  always_ff @(posedge clk) begin
    bist_error <= bist_compare & (rdata != {32{bist_expect}});
  end

endmodule
