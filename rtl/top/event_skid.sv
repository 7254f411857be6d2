// ---------------------------------------------------------------------------
// event_skid.sv: two-entry event buffer with registered ready
// ---------------------------------------------------------------------------
module event_skid #(
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic             take;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  // Ready is the spare entry's empty flag, a flop, so the sender sees no
  // path from out_ready.
  assign in_ready   = ~spare_valid;
  assign take       = in_valid & ~spare_valid;
  assign main_free  = ~main_valid | out_ready;
  assign main_load  = main_free & (spare_valid | take);
  assign spare_load = ~main_free & take;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid  <= ~main_free | spare_valid | take;
      spare_valid <= ~main_free & (spare_valid | take);
    end
  end

  // entries
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .clk_gated   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .clk_gated   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
