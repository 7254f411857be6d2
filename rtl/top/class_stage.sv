// ---------------------------------------------------------------------------
// class_stage.sv: class SRAM and class register of one tile
// ---------------------------------------------------------------------------
module class_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        halt_stream,
  input  logic        halt,
  input  logic        scan_en,

  input  logic [7:0]  issue_byte,
  input  logic        issue_sop,
  input  logic        issue_valid,

  input  logic        maint_select,
  input  logic [7:0]  maint_addr,
  input  logic        maint_write,
  input  logic [31:0] maint_wdata,

  input  logic        bist_clear,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail,

  output logic [31:0] class_vec,
  output logic        byte_valid,
  output logic        byte_sop
);

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------
  logic [7:0]  ram_addr;
  logic [7:0]  replay_addr;
  logic [31:0] ram_data;

  // The SRAM's output register cannot be stopped, so during a halt it reads
  // the word it last read again. The SRAM side takes the converter's copy
  // of the halt and the class register the tile's, both equal.
  assign ram_addr = maint_select ? maint_addr
                  : halt_stream  ? replay_addr
                  :                issue_byte;

  always_ff @(posedge clk) begin
    replay_addr <= ram_addr;
  end

  class_ram u_ram (
    .clk        (clk),
    .addr       (ram_addr),
    .write      (maint_write),
    .write_data (maint_wdata),
    .read_data  (ram_data)
  );

  // flags beside the SRAM
  logic sram_valid;
  logic sram_sop;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= 1'b0;
    end else if (~halt_stream) begin
      sram_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~halt_stream) begin
      sram_sop <= issue_sop;
    end
  end

  // ---------------------------------------------------------------------------
  // Class register
  // ---------------------------------------------------------------------------
  // A class read from APB loads it even in a halt, which the match queue
  // can raise while the tiles drain their events.
  logic class_load;
  logic class_clk;

  assign class_load = ~halt | maint_select;

  clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_load),
    .test_enable (scan_en),
    .clk_gated   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_vec <= ram_data;
    byte_sop  <= sram_sop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
    end else if (class_load) begin
      byte_valid <= sram_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------
  logic mismatch;

  assign mismatch = bist_expect ? ~&ram_data : |ram_data;

  always_ff @(posedge clk) begin
    if (rst | bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
