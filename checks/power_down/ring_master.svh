// ring frames back from the node
logic [63:0] ring_back;
int          ring_back_bytes = 0;
bit          ring_back_ready = 0;
bit          ring_busy = 0;
int          ring_waiting = 0;
int          ring_accesses = 0;

always @(posedge ring_clk) begin
  if (ring_out_valid === 1'b1) begin
    ring_back = {ring_back[55:0], ring_out_data};
    ring_back_bytes++;
    if (ring_back_bytes == 8) begin
      ring_back_ready = 1;
      ring_back_bytes = 0;
    end
  end else begin
    ring_back_bytes = 0;
  end
end

// one frame at a time, as the ring master must; frames wait on the clk side while rst_n is low
task automatic ring_access(input bit write, input int address, input logic [31:0] data,
                           output logic [31:0] rdata, output int status);
  logic [63:0] frame;
  int waited;
  ring_waiting++;
  while (ring_busy)
    @(posedge ring_clk);
  ring_waiting--;
  ring_busy = 1;
  frame = {8'd0, write, 3'd0, 4'(address >> 8), 8'(address), data, 8'd0};
  ring_back_ready = 0;
  @(negedge ring_clk);
  for (int b = 7; b >= 0; b--) begin
    ring_in_valid = 1;
    ring_in_data = frame[8 * b +: 8];
    @(negedge ring_clk);
  end
  ring_in_valid = 0;
  ring_in_data = 8'd0;
  waited = 0;
  while (!ring_back_ready && waited < 4000) begin
    @(posedge ring_clk);
    waited++;
  end
  if (!ring_back_ready)
    fail($sformatf("ring %s of %03h did not return", write ? "write" : "read", 12'(address)));
  if (ring_back[63:56] != 8'd255 || ring_back[55:40] != frame[55:40])
    fail($sformatf("ring frame to %03h returned as %016h", 12'(address), ring_back));
  rdata = ring_back[39:8];
  status = int'(ring_back[7:0]);
  ring_back_ready = 0;
  ring_accesses++;
  @(negedge ring_clk);
  ring_busy = 0;
endtask

task automatic ring_write(input int address, input logic [31:0] data);
  logic [31:0] rdata;
  int status;
  ring_access(1, address, data, rdata, status);
  if (status != 1)
    fail($sformatf("ring write of %03h returned status %0d", 12'(address), status));
endtask

task automatic ring_read(input int address, output logic [31:0] rdata);
  int status;
  ring_access(0, address, 32'hffff_ffff, rdata, status);
  if (status != 1)
    fail($sformatf("ring read of %03h returned status %0d", 12'(address), status));
endtask
