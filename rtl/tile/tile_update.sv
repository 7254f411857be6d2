// ---------------------------------------------------------------------------
// tile_update.sv: active vector and next-state logic
// ---------------------------------------------------------------------------
module tile_update #(
  parameter int STATES = 256,
  parameter int LINKS  = 8,
  parameter int UNITS  = 4
) (
  input  logic                   clk,
  input  logic                   rst_sync,
  input  logic                   scan_en,
  input  logic [31:0]            class_vec,
  input  logic                   byte_valid,
  input  logic                   byte_sop,
  input  logic                   halt,
  input  logic [3:0]             chain_in,
  input  logic [STATES-1:0][4:0] class_select,
  input  logic [STATES-1:0]      self_loop,
  input  logic [STATES-1:0]      start_anchored,
  input  logic [STATES-1:0]      start_every,
  input  logic [LINKS-1:0][8:0]  link_source,
  input  logic [LINKS-1:0][8:0]  link_dest,
  input  logic [LINKS-1:0]       link_enable,
  input  logic [UNITS-1:0][8:0]  unit_source,
  input  logic [UNITS-1:0][8:0]  unit_dest,
  input  logic [UNITS-1:0]       unit_enable,
  input  logic [UNITS-1:0][7:0]  unit_min,
  input  logic [UNITS-1:0][7:0]  unit_max,
  output logic [STATES-1:0]      active,
  output logic [15:0]            offset,
  output logic [15:0]            tag,
  output logic                   updated
);

  // ---------------------------------------------------------------------------
  // Update enable
  // ---------------------------------------------------------------------------
  logic update;
  logic update_clk;

  assign update = byte_valid & ~halt;

  // Reset opens the gate too, or a reset during a halt would not clear.
  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update | rst_sync),
    .test_enable (scan_en),
    .clk_gated   (update_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      updated <= 1'b0;
    end else begin
      updated <= update;
    end
  end

  // ---------------------------------------------------------------------------
  // Class bits
  // ---------------------------------------------------------------------------
  // Select 31 is the empty class whatever the class memory holds.
  logic [31:0]       class_open;
  logic [STATES-1:0] class_bit;

  assign class_open = {1'b0, class_vec[30:0]};

  for (genvar s = 0; s < STATES; s++) begin : g_class
    assign class_bit[s] = class_open[class_select[s]];
  end

  // ---------------------------------------------------------------------------
  // Follow link sources
  // ---------------------------------------------------------------------------
  logic [LINKS-1:0] link_taken;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    tile_source_select #(
      .STATES (STATES)
    ) u_source (
      .active   (active),
      .source   (link_source[l]),
      .selected (link_taken[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Repetition units
  // ---------------------------------------------------------------------------
  logic [UNITS-1:0] unit_taken;
  logic [UNITS-1:0] unit_in_range;
  logic [UNITS-1:0] unit_open;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    tile_source_select #(
      .STATES (STATES)
    ) u_source (
      .active   (active),
      .source   (unit_source[u]),
      .selected (unit_taken[u])
    );

    tile_repeat u_repeat (
      .clk           (update_clk),
      .rst_sync      (rst_sync),
      .byte_sop      (byte_sop),
      .source_active (unit_taken[u]),
      .bound_min     (unit_min[u]),
      .bound_max     (unit_max[u]),
      .in_range      (unit_in_range[u])
    );

    assign unit_open[u] = unit_enable[u] & unit_in_range[u];
  end

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  // Only the source muxes, the carry OR and the final AND-OR are on the loop.
  // Destination decodes, start terms and the sop mask come from registers and
  // configuration and settle beside it.
  logic [STATES-1:0] active_below;
  logic [STATES-1:0] chain_bits;
  logic [STATES-1:0] active_next;

  assign active_below = {active[STATES-2:0], 1'b0};
  assign chain_bits   = {{(STATES-4){1'b0}}, chain_in};

  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic [LINKS-1:0] follow_hot;
    logic [UNITS-1:0] repeat_hot;
    logic             follow_hit;
    logic             repeat_hit;
    logic             carry;
    logic             start_hit;
    logic             step_open;

    for (genvar l = 0; l < LINKS; l++) begin : g_follow
      assign follow_hot[l] = link_enable[l] & (link_dest[l] == 9'(s));
    end

    for (genvar u = 0; u < UNITS; u++) begin : g_repeat
      assign repeat_hot[u] = unit_open[u] & (unit_dest[u] == 9'(s));
    end

    assign follow_hit = |(follow_hot & link_taken);
    assign repeat_hit = |(repeat_hot & unit_taken);

    assign carry = active_below[s] | self_loop[s] & active[s] | follow_hit | repeat_hit | chain_bits[s];

    assign start_hit = class_bit[s] & (start_every[s] | start_anchored[s] & byte_sop);
    assign step_open = class_bit[s] & ~byte_sop;

    assign active_next[s] = start_hit | step_open & carry;
  end

  always_ff @(posedge update_clk) begin
    if (rst_sync) begin
      active <= '0;
    end else begin
      active <= active_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte offset and packet tag
  // ---------------------------------------------------------------------------
  // The tag resets to all ones so that the first packet after reset is tag 0.
  always_ff @(posedge update_clk) begin
    if (rst_sync) begin
      offset <= 16'd0;
      tag    <= 16'hffff;
    end else if (byte_sop) begin
      offset <= 16'd0;
      tag    <= tag + 16'd1;
    end else begin
      offset <= offset + 16'd1;
    end
  end

endmodule
