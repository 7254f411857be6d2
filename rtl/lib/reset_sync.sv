// ---------------------------------------------------------------------------
// reset_sync.sv: two-flop reset synchronizer, active-high output
// ---------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // Both edges are synchronous: the kit's scan flops have no asynchronous
  // reset, so assertion also waits for two clock edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
