// ---------------------------------------------------------------------------
// scan_shift_tb.sv: shifts a pattern through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int CHECKED    = 64;
  localparam int MAX_REPORT = 5;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = !clk;

  // Pattern and check
  // Inputs change on the falling edge and outputs are sampled there, half a
  // period after the rising edge that shifted them.
  initial begin
    logic [CHAINS-1:0] history [$];
    logic [31:0]       state;
    int                longest;
    int                errors [CHAINS];
    int                checked [CHAINS];
    int                failed;

    state   = 32'h1234_5678;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest        = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_in = state[CHAINS-1:0];
      history.push_back(scan_in);

      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < LENGTH[chain] - 1)
          continue;
        expected = history[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < MAX_REPORT)
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain],
               errors[chain]);
      failed += (errors[chain] != 0 || checked[chain] < CHECKED);
    end

    if (failed)
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
