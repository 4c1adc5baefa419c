module bank_arbiter (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0][1:0]      cand_valid,
  input  logic [3:0][1:0][1:0] cand_bank,
  input  logic [3:0][1:0]      cand_ram,
  input  logic [3:0][1:0][7:0] cand_addr,
  input  logic [3:0][1:0]      write_busy,

  output logic [3:0][1:0]      take,
  output logic [3:0]           read_enable,
  output logic [3:0]           read_ram,
  output logic [3:0][7:0]      read_addr
);

  logic [1:0]      first;
  logic [3:0][3:0] ahead;
  logic [3:0][3:0] request_old;
  logic [3:0][3:0] request_young;
  logic [3:0][3:0] win_old;
  logic [3:0][3:0] win_young;
  logic [3:0]      taken;

  // lane priority rotates every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 2'd0;
    end else begin
      first <= first + 2'd1;
    end
  end

  // oldest candidates first, then the younger ones of lanes that lost, on banks left free
  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar m = 0; m < 4; m++) begin : g_other
      assign ahead[l][m] = (2'(m) - first) < (2'(l) - first);
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign request_old[b][l] = cand_valid[l][0] & (cand_bank[l][0] == 2'(b)) & !write_busy[b][cand_ram[l][0]];
      assign win_old[b][l] = request_old[b][l] & !(|(request_old[b] & ahead[l]));
      assign request_young[b][l] = !take[l][0] & cand_valid[l][1] & (cand_bank[l][1] == 2'(b)) & !taken[b] & !write_busy[b][cand_ram[l][1]];
      assign win_young[b][l] = request_young[b][l] & !(|(request_young[b] & ahead[l]));
    end

    assign take[l][0] = win_old[0][l] | win_old[1][l] | win_old[2][l] | win_old[3][l];
    assign take[l][1] = win_young[0][l] | win_young[1][l] | win_young[2][l] | win_young[3][l];
  end

  // ram address of each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]      pick_ram;
    logic [3:0][7:0] pick_addr;

    assign taken[b] = |request_old[b];
    assign read_enable[b] = (|win_old[b]) | (|win_young[b]);

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign pick_ram[l] = (win_old[b][l] & cand_ram[l][0]) | (win_young[b][l] & cand_ram[l][1]);
      assign pick_addr[l] = ({8{win_old[b][l]}} & cand_addr[l][0]) | ({8{win_young[b][l]}} & cand_addr[l][1]);
    end

    assign read_ram[b] = |pick_ram;
    assign read_addr[b] = pick_addr[0] | pick_addr[1] | pick_addr[2] | pick_addr[3];
  end

endmodule
