module crossbar (
  input  logic [3:0][127:0] bank_data,
  input  logic [3:0][1:0]   select,
  output logic [3:0][127:0] lane_data
);

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_data[l] = bank_data[select[l]];
  end

endmodule
