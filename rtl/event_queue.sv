module event_queue #(
  parameter int SRQ_COUNT = 64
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

  // or of all lower bits, in log steps
  function automatic logic [SLOTS-1:0] lower_set(input logic [SLOTS-1:0] value);
    logic [SLOTS-1:0] below;
    below = value << 1;
    for (int step = 1; step < SLOTS; step = step * 2)
      below = below | (below << step);
    return below;
  endfunction

  // slot 2s holds the limit event of srq s, slot 2s+1 its error event
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] raise;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] current;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] above;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] choose_from;
  logic [SLOTS-1:0] chosen;
  logic [6:0]       chosen_index;
  logic [6:0]       slot_index;
  logic             take;
  logic             load;

  for (genvar s = 0; s < SRQ_COUNT; s++) begin : srq
    assign raise[2*s] = limit_event[s];
    assign raise[2*s+1] = error_event & (error_srq == 6'(s));
  end

  assign slot_index = {ev_srq, ev_type};
  assign take = ev_valid & ev_ready;
  assign load = !ev_valid | take;
  assign current = SLOTS'(1) << slot_index;
  assign taken = take ? current : '0;

  // a slot stays pending until its event is taken
  assign candidates = pending & ~taken;
  assign above = {SLOTS{1'b1}} << ({1'b0, slot_index} + 8'd1);
  assign upper = candidates & above;
  assign choose_from = (|upper) ? upper : candidates;
  assign chosen = choose_from & ~lower_set(choose_from);

  always_comb begin
    chosen_index = 7'd0;
    for (int j = 0; j < SLOTS; j++) begin
      if (chosen[j])
        chosen_index = chosen_index | 7'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ev_valid <= 1'b0;
      ev_srq <= 6'd0;
      ev_type <= 1'b0;
    end else begin
      pending <= candidates | raise;
      if (load) begin
        ev_valid <= |candidates;
        if (|candidates) begin
          ev_srq <= chosen_index[6:1];
          ev_type <= chosen_index[0];
        end
      end
    end
  end

endmodule
