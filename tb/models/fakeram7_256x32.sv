// ---------------------------------------------------------------------------
// fakeram7_256x32.sv: class SRAM model with plain writes and fault
// ---------------------------------------------------------------------------
module fakeram7_256x32 #(
  parameter int BITS               = 32,
  parameter int WORD_DEPTH         = 256,
  parameter int ADDR_WIDTH         = 8,
  parameter int corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  import nfa_tb_pkg::SRAM_FAULT_ADDRESS;
  import nfa_tb_pkg::SRAM_FAULT_BIT;
  import nfa_tb_pkg::instance_index;

  logic [BITS-1:0] memory [WORD_DEPTH];
  logic [BITS-1:0] stuck_mask;
  logic [BITS-1:0] fault_mask;

  // Fault injection: +sram_fault=N holds one bit of one word at 1 in the
  // SRAM of tile N, found by the generate index in this instance's path.
  initial begin
    int fault_tile;
    stuck_mask = '0;
    if ($value$plusargs("sram_fault=%d", fault_tile))
      if (instance_index($sformatf("%m")) == fault_tile) begin
        stuck_mask[SRAM_FAULT_BIT] = 1'b1;
        $display("SRAM fault: %m bit %0d of word 0x%02h stuck at 1", SRAM_FAULT_BIT, SRAM_FAULT_ADDRESS);
      end
  end

  assign fault_mask = (addr_in == ADDR_WIDTH'(SRAM_FAULT_ADDRESS)) ? stuck_mask : '0;

  // Read data is registered at the edge, writes replace the word
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p != 0 && ($isunknown(we_in) || $isunknown(addr_in))) begin
        for (int j = 0; j < WORD_DEPTH; j++)
          memory[j] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] | fault_mask;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
