// ---------------------------------------------------------------------------
// tile_match.sv: match encoder, snapshot queue and event register
// ---------------------------------------------------------------------------
module tile_match #(
  parameter int STATES = 256
) (
  input  logic              clk,
  input  logic              rst_sync,
  input  logic              scan_en,
  input  logic              updated,
  input  logic [STATES-1:0] active,
  input  logic [STATES-1:0] accept,
  input  logic [15:0]       offset,
  input  logic [15:0]       tag,
  output logic              event_valid,
  output logic [8:0]        event_state,
  output logic [15:0]       event_offset,
  output logic [15:0]       event_tag,
  input  logic              event_ready,
  output logic              hold
);

  // Hold rises one edge after the queue reaches HOLD_LEVEL and the top's halt
  // one edge later. Up to three snapshots are still on their way then.
  localparam int DEPTH       = 4;
  localparam int HOLD_LEVEL  = DEPTH - 3;
  localparam int WIDTH       = STATES + 32;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Accept snapshot
  // ---------------------------------------------------------------------------
  logic [STATES-1:0] accept_bits;
  logic              snapshot_valid;

  assign accept_bits    = active & accept;
  assign snapshot_valid = updated & (|accept_bits);

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  logic                  work_valid;
  logic                  work_multiple;
  logic                  drain;
  logic                  work_last;
  logic                  work_free;
  logic                  work_load;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  queue_valid;
  logic [COUNT_BITS-1:0] queue_count;

  // The working register reloads on the edge that drains its last bit.
  assign drain      = work_valid & (~event_valid | event_ready);
  assign work_last  = drain & ~work_multiple;
  assign work_free  = ~work_valid | work_last;
  assign work_load  = work_free & (queue_valid | snapshot_valid);
  assign queue_push = snapshot_valid & (queue_valid | ~work_free);
  assign queue_pop  = work_load & queue_valid;

  // ---------------------------------------------------------------------------
  // Snapshot queue
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] queue_head;

  tile_snapshot_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_sync  (rst_sync),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data ({accept_bits, offset, tag}),
    .pop       (queue_pop),
    .head      (queue_head),
    .not_empty (queue_valid),
    .count     (queue_count)
  );

  // ---------------------------------------------------------------------------
  // Working register
  // ---------------------------------------------------------------------------
  logic [STATES-1:0] load_bits;
  logic [15:0]       load_offset;
  logic [15:0]       load_tag;
  logic [STATES-1:0] work_bits;
  logic [STATES-1:0] work_rest;
  logic [15:0]       work_offset;
  logic [15:0]       work_tag;
  logic [8:0]        work_index;
  logic              work_bits_clk;
  logic              work_position_clk;

  assign load_bits   = queue_valid ? queue_head[WIDTH-1:32] : accept_bits;
  assign load_offset = queue_valid ? queue_head[31:16] : offset;
  assign load_tag    = queue_valid ? queue_head[15:0] : tag;

  clock_gate u_work_bits_gate (
    .clk         (clk),
    .enable      (work_load | drain),
    .test_enable (scan_en),
    .clk_gated   (work_bits_clk)
  );

  clock_gate u_work_position_gate (
    .clk         (clk),
    .enable      (work_load),
    .test_enable (scan_en),
    .clk_gated   (work_position_clk)
  );

  always_ff @(posedge work_bits_clk) begin
    if (work_load) begin
      work_bits <= load_bits;
    end else begin
      work_bits <= work_rest;
    end
  end

  always_ff @(posedge work_position_clk) begin
    work_offset <= load_offset;
    work_tag    <= load_tag;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      work_valid <= 1'b0;
    end else if (work_load) begin
      work_valid <= 1'b1;
    end else if (work_last) begin
      work_valid <= 1'b0;
    end
  end

  // Lowest state first
  tile_first_set #(
    .WIDTH      (STATES),
    .INDEX_BITS (9)
  ) u_first_set (
    .bits     (work_bits),
    .index    (work_index),
    .rest     (work_rest),
    .multiple (work_multiple)
  );

  // ---------------------------------------------------------------------------
  // Event register
  // ---------------------------------------------------------------------------
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (drain),
    .test_enable (scan_en),
    .clk_gated   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_state  <= work_index;
    event_offset <= work_offset;
    event_tag    <= work_tag;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      event_valid <= 1'b0;
    end else if (drain) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      hold <= 1'b0;
    end else begin
      hold <= queue_count >= COUNT_BITS'(HOLD_LEVEL);
    end
  end

endmodule
