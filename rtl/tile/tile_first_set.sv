// ---------------------------------------------------------------------------
// tile_first_set.sv: lowest set bit, its index and clear
// ---------------------------------------------------------------------------
module tile_first_set #(
  parameter int WIDTH      = 256,
  parameter int INDEX_BITS = 9
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      rest,
  output logic                  multiple
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

  // ---------------------------------------------------------------------------
  // Prefix OR
  // ---------------------------------------------------------------------------
  // Sklansky network: at level k the upper half of each 2^(k+1) block takes
  // the last bit of its lower half.
  logic [WIDTH-1:0] prefix [LEVELS+1];
  logic [WIDTH-1:0] below;
  logic [WIDTH-1:0] lowest;

  assign prefix[0] = bits;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> k) & 1) == 1) begin : g_merge
        assign prefix[k+1][i] = prefix[k][i] | prefix[k][((i >> k) << k) - 1];
      end else begin : g_pass
        assign prefix[k+1][i] = prefix[k][i];
      end
    end
  end

  assign below  = {prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign lowest = bits & ~below;
  assign rest   = bits & below;

  // Index encode
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_BITS{lowest[i]}} & INDEX_BITS'(i));
    end
  end

  // ---------------------------------------------------------------------------
  // Two or more set
  // ---------------------------------------------------------------------------
  // A separate tree keeps this flag off the end of the prefix network, since it
  // steers the working-register load in the same cycle.
  logic [2*LEAVES-1:2] tree_any;
  logic [2*LEAVES-1:1] tree_multiple;

  for (genvar n = 0; n < LEAVES; n++) begin : g_leaf
    if (n < WIDTH) begin : g_used
      assign tree_any[LEAVES+n] = bits[n];
    end else begin : g_pad
      assign tree_any[LEAVES+n] = 1'b0;
    end
    assign tree_multiple[LEAVES+n] = 1'b0;
  end

  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    if (n > 1) begin : g_any
      assign tree_any[n] = tree_any[2*n] | tree_any[2*n+1];
    end
    assign tree_multiple[n] = tree_multiple[2*n] | tree_multiple[2*n+1] | tree_any[2*n] & tree_any[2*n+1];
  end

  assign multiple = tree_multiple[1];

endmodule
