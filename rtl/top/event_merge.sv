// ---------------------------------------------------------------------------
// event_merge.sv: round-robin merge of the tiles' events
// ---------------------------------------------------------------------------
module event_merge (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       request,
  input  logic [7:0][40:0] payload,
  input  logic             full,
  output logic [7:0]       grant,

  output logic             write,
  output logic [43:0]      write_data
);

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  // The mask holds the tiles above the last grant, which are served first.
  // Tile 0 is never above a grant, so the mask has no bit for it.
  logic [7:1] mask;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [7:0] first;

  assign masked     = request & {mask, 1'b0};
  assign candidates = |masked ? masked : request;
  assign first      = candidates & (~candidates + 8'd1);
  assign grant      = full ? 8'd0 : first;
  assign write      = |grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= 7'd0;
    end else if (write) begin
      mask <= ~(grant[6:0] - 7'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Event word
  // ---------------------------------------------------------------------------
  logic [2:0]  tile;
  logic [40:0] chosen;

  always_comb begin
    tile   = 3'd0;
    chosen = 41'd0;
    for (int t = 0; t < 8; t++) begin
      tile   = tile | 3'(t) & {3{first[t]}};
      chosen = chosen | payload[t] & {41{first[t]}};
    end
  end

  assign write_data = {tile, chosen};

endmodule
