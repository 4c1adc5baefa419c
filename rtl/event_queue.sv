module event_queue #(
  parameter int SRQ_COUNT = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [SRQ_COUNT-1:0] limit_event,
  input  logic                 error_event,
  input  logic [5:0]           error_srq,

  output logic                 ev_valid,
  input  logic                 ev_ready,
  output logic [5:0]           ev_srq,
  output logic                 ev_type
);

  localparam int SLOTS = 2 * SRQ_COUNT;
  localparam int SPAN = 256;

  // lowest set bit, found by halving
  function automatic logic [7:0] first_set(input logic [SPAN-1:0] value);
    logic [SPAN-1:0]      found;
    logic [SPAN-1:0][7:0] position;
    found = value;
    position = '0;
    for (int level = 0; level < 8; level++) begin
      for (int j = 0; j < (SPAN >> (level + 1)); j++) begin
        position[j] = found[2*j] ? position[2*j] : (position[2*j+1] | 8'(1 << level));
        found[j] = found[2*j] | found[2*j+1];
      end
    end
    return {found[0], position[0][6:0]};
  endfunction

  // slot 2s holds the limit event of srq s, slot 2s+1 its error event
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] raise;
  logic [SLOTS-1:0] current;
  logic [SLOTS-1:0] shown;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] above;
  logic [SPAN-1:0]  search;
  logic [7:0]       chosen;
  logic [6:0]       slot_index;
  logic             take;
  logic             load;

  for (genvar s = 0; s < SRQ_COUNT; s++) begin : srq
    assign raise[2*s] = limit_event[s];
    assign raise[2*s+1] = error_event & (error_srq == 6'(s));
  end

  assign slot_index = {ev_srq, ev_type};
  assign current = SLOTS'(1) << slot_index;

  // The next event is chosen from registers alone, as if the one shown were
  // taken, so ev_ready only loads the result.
  assign shown = ev_valid ? current : '0;
  assign waiting = pending & ~shown;
  assign above = {SLOTS{1'b1}} << ({1'b0, slot_index} + 8'd1);
  assign search = {(SPAN / 2)'(waiting), (SPAN / 2)'(waiting & above)};
  assign chosen = first_set(search);

  // a slot stays pending until its event is taken
  assign take = ev_valid & ev_ready;
  assign taken = take ? current : '0;
  assign load = !ev_valid | ev_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ev_valid <= 1'b0;
      ev_srq <= 6'd0;
      ev_type <= 1'b0;
    end else begin
      pending <= (pending & ~taken) | raise;
      if (load) begin
        ev_valid <= chosen[7];
        if (chosen[7]) begin
          ev_srq <= chosen[6:1];
          ev_type <= chosen[0];
        end
      end
    end
  end

endmodule
