// ---------------------------------------------------------------------------
// tile_source_select.sv: active bit of one statically selected state
// ---------------------------------------------------------------------------
module tile_source_select #(
  parameter int STATES = 256
) (
  input  logic [STATES-1:0] active,
  input  logic [8:0]        source,
  output logic              selected
);

  // A source of STATES or above matches no line and reads 0.
  logic [STATES-1:0] source_hot;

  for (genvar s = 0; s < STATES; s++) begin : g_decode
    assign source_hot[s] = source == 9'(s);
  end

  assign selected = |(active & source_hot);

endmodule
