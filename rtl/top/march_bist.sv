// ---------------------------------------------------------------------------
// march_bist.sv: March C- sequencer for the class SRAMs
// ---------------------------------------------------------------------------
module march_bist (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,

  output logic       active,
  output logic       op_write,
  output logic [7:0] op_addr,
  output logic       op_bit,

  output logic       check,
  output logic       expect_bit,
  output logic       running,
  output logic       done
);

  // ---------------------------------------------------------------------------
  // Element sequence
  // ---------------------------------------------------------------------------
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // up(r0). A read and its write go to one address in two cycles.
  logic [2:0] element;
  logic [7:0] address;
  logic       second;

  logic       paired;
  logic       down;
  logic       read_bit;
  logic       write_bit;
  logic       last_address;
  logic       element_end;
  logic       first_down;

  assign paired       = (element != 3'd0) & (element != 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign read_bit     = (element == 3'd2) | (element == 3'd4);
  assign write_bit    = (element == 3'd1) | (element == 3'd3);
  assign last_address = down ? address == 8'd0 : address == 8'd255;
  assign element_end  = last_address & (second | ~paired);
  assign first_down   = (element == 3'd2) | (element == 3'd3);

  assign op_write = (element == 3'd0) | paired & second;
  assign op_addr  = address;
  assign op_bit   = op_write ? write_bit : read_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (element_end & (element == 3'd5)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      address <= 8'd0;
      second  <= 1'b0;
    end else if (active) begin
      if (paired & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          address <= first_down ? 8'd255 : 8'd0;
        end else begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare pipeline
  // ---------------------------------------------------------------------------
  // An operation spends one cycle in the maintenance registers and one in
  // the SRAM before its read word is compared.
  logic issued;
  logic issued_read;
  logic issued_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued      <= 1'b0;
      issued_read <= 1'b0;
      check       <= 1'b0;
    end else begin
      issued      <= active;
      issued_read <= active & ~op_write;
      check       <= issued_read;
    end
  end

  always_ff @(posedge clk) begin
    issued_bit <= op_bit;
    expect_bit <= issued_bit;
  end

  assign running = active | issued | check;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      done <= 1'b0;
    end else if (check & ~issued & ~active) begin
      done <= 1'b1;
    end
  end

endmodule
