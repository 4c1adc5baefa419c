module ao_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [6:0]  ram_address,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  output logic        done,
  output logic        fail
);

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic       write_phase;
  logic       check;
  logic       check_value;
  logic       read_value;
  logic       write_value;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       step_done;
  logic       last_address;

  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_value = 1'b0;
    write_value = 1'b0;
    descending = 1'b0;
    case (element)
      3'd0: begin
        has_read = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        write_value = 1'b1;
        descending = 1'b1;
      end
      3'd4: begin
        read_value = 1'b1;
        descending = 1'b1;
      end
      default: begin
        has_write = 1'b0;
      end
    endcase
  end

  // an element with a read and a write spends two cycles on each address
  assign step_done = !has_read | !has_write | write_phase;
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  assign ram_ce = running;
  assign ram_we = running & has_write & (write_phase | !has_read);
  assign ram_address = address;
  assign ram_wdata = {64{write_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      write_phase <= 1'b0;
      check <= 1'b0;
      check_value <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      check <= running & has_read & !write_phase;
      check_value <= read_value;

      if (check & (ram_rdata != {64{check_value}}))
        fail <= 1'b1;

      if (start) begin
        running <= 1'b1;
        element <= 3'd0;
        address <= 7'd0;
        write_phase <= 1'b0;
        done <= 1'b0;
        fail <= 1'b0;
      end else if (running) begin
        write_phase <= has_read & has_write & !write_phase;
        if (step_done) begin
          if (last_address) begin
            if (element == 3'd5) begin
              running <= 1'b0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 7'd127 : 7'd0;
            end
          end else if (descending) begin
            address <= address - 7'd1;
          end else begin
            address <= address + 7'd1;
          end
        end
      end else if (check) begin
        done <= 1'b1;
      end
    end
  end

endmodule
