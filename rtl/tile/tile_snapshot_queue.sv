// ---------------------------------------------------------------------------
// tile_snapshot_queue.sv: FIFO of accept snapshots
// ---------------------------------------------------------------------------
module tile_snapshot_queue #(
  parameter int WIDTH = 288,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_sync,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entry [DEPTH];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign write = push & (write_pointer == POINTER_BITS'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[e] = data;
  end

  assign head      = entry[read_pointer];
  assign not_empty = count != '0;

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      count <= '0;
    end else if (push & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~push) begin
      count <= count - 1'b1;
    end
  end

endmodule
