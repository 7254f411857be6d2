// ---------------------------------------------------------------------------
// tile_repeat.sv: repetition counter and bounds compare
// ---------------------------------------------------------------------------
module tile_repeat (
  input  logic       clk,
  input  logic       rst_sync,
  input  logic       byte_sop,
  input  logic       source_active,
  input  logic [7:0] bound_min,
  input  logic [7:0] bound_max,
  output logic       in_range
);

  logic [7:0] count;
  logic [8:0] run_length;
  logic [7:0] count_next;

  // Run length
  assign run_length = {1'b0, count} + 9'd1;

  assign in_range = ({1'b0, bound_min} <= run_length) & (run_length <= {1'b0, bound_max});

  // Saturating count
  always_comb begin
    if (byte_sop | ~source_active) begin
      count_next = 8'd0;
    end else if (run_length[8]) begin
      count_next = 8'hff;
    end else begin
      count_next = run_length[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      count <= 8'd0;
    end else begin
      count <= count_next;
    end
  end

endmodule
