// ---------------------------------------------------------------------------
// tile_config.sv: configuration registers, write decode and readback
// ---------------------------------------------------------------------------
module tile_config #(
  parameter int STATES = 256,
  parameter int LINKS  = 8,
  parameter int UNITS  = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   cfg_we,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  output logic [STATES-1:0][4:0] class_select,
  output logic [STATES-1:0]      self_loop,
  output logic [STATES-1:0]      start_anchored,
  output logic [STATES-1:0]      start_every,
  output logic [STATES-1:0]      accept,
  output logic [LINKS-1:0][8:0]  link_source,
  output logic [LINKS-1:0][8:0]  link_dest,
  output logic [LINKS-1:0]       link_enable,
  output logic [UNITS-1:0][8:0]  unit_source,
  output logic [UNITS-1:0][8:0]  unit_dest,
  output logic [UNITS-1:0]       unit_enable,
  output logic [UNITS-1:0][7:0]  unit_min,
  output logic [UNITS-1:0][7:0]  unit_max
);

  localparam logic [11:0] LINK_BASE   = 12'h800;
  localparam logic [11:0] UNIT_BASE   = 12'h810;
  localparam logic [11:0] BOUND_BASE  = 12'h818;
  localparam int          STATE_BITS  = $clog2(STATES);
  localparam int          LINK_BITS   = $clog2(LINKS);
  localparam int          UNIT_BITS   = $clog2(UNITS);

  // Each word has its own clock gate, enabled by its write decode. The gate
  // replaces a hold mux on every bit of the word.

  // ---------------------------------------------------------------------------
  // State words
  // ---------------------------------------------------------------------------
  logic [8:0] state_word [STATES];

  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic       write;
    logic       word_clk;
    logic [8:0] word;

    assign write = cfg_we & (cfg_addr == 12'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_gated   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= cfg_wdata[8:0];
    end

    assign state_word[s]     = word;
    assign class_select[s]   = word[4:0];
    assign self_loop[s]      = word[5];
    assign start_anchored[s] = word[6];
    assign start_every[s]    = word[7];
    assign accept[s]         = word[8];
  end

  // ---------------------------------------------------------------------------
  // Follow links
  // ---------------------------------------------------------------------------
  logic [31:0] link_word [LINKS];

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic       write;
    logic       link_clk;
    logic [8:0] source;
    logic [8:0] dest;
    logic       enable;

    assign write = cfg_we & (cfg_addr == LINK_BASE + 12'(l));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_gated   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      source <= cfg_wdata[8:0];
      dest   <= cfg_wdata[24:16];
      enable <= cfg_wdata[31];
    end

    assign link_word[l]   = {enable, 6'd0, dest, 7'd0, source};
    assign link_source[l] = source;
    assign link_dest[l]   = dest;
    assign link_enable[l] = enable;
  end

  // ---------------------------------------------------------------------------
  // Repetition units
  // ---------------------------------------------------------------------------
  logic [31:0] unit_word  [UNITS];
  logic [31:0] bound_word [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic       unit_write;
    logic       bound_write;
    logic       unit_clk;
    logic       bound_clk;
    logic [8:0] source;
    logic [8:0] dest;
    logic       enable;
    logic [7:0] bound_min;
    logic [7:0] bound_max;

    assign unit_write  = cfg_we & (cfg_addr == UNIT_BASE + 12'(u));
    assign bound_write = cfg_we & (cfg_addr == BOUND_BASE + 12'(u));

    clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (unit_write),
      .test_enable (scan_en),
      .clk_gated   (unit_clk)
    );

    clock_gate u_bound_gate (
      .clk         (clk),
      .enable      (bound_write),
      .test_enable (scan_en),
      .clk_gated   (bound_clk)
    );

    always_ff @(posedge unit_clk) begin
      source <= cfg_wdata[8:0];
      dest   <= cfg_wdata[24:16];
      enable <= cfg_wdata[31];
    end

    always_ff @(posedge bound_clk) begin
      bound_min <= cfg_wdata[7:0];
      bound_max <= cfg_wdata[15:8];
    end

    assign unit_word[u]   = {enable, 6'd0, dest, 7'd0, source};
    assign bound_word[u]  = {16'd0, bound_max, bound_min};
    assign unit_source[u] = source;
    assign unit_dest[u]   = dest;
    assign unit_enable[u] = enable;
    assign unit_min[u]    = bound_min;
    assign unit_max[u]    = bound_max;
  end

  // ---------------------------------------------------------------------------
  // Readback
  // ---------------------------------------------------------------------------
  logic        state_hit;
  logic        link_hit;
  logic        unit_hit;
  logic        bound_hit;
  logic [31:0] state_read;
  logic [31:0] read_data;

  assign state_hit = cfg_addr < 12'(STATES);
  assign link_hit  = cfg_addr[11:LINK_BITS] == LINK_BASE[11:LINK_BITS];
  assign unit_hit  = cfg_addr[11:UNIT_BITS] == UNIT_BASE[11:UNIT_BITS];
  assign bound_hit = cfg_addr[11:UNIT_BITS] == BOUND_BASE[11:UNIT_BITS];

  // An index past the last state reads an undefined word, masked by state_hit.
  assign state_read = {23'd0, state_word[cfg_addr[STATE_BITS-1:0]]};

  assign read_data = {32{state_hit}} & state_read
                   | {32{link_hit}}  & link_word[cfg_addr[LINK_BITS-1:0]]
                   | {32{unit_hit}}  & unit_word[cfg_addr[UNIT_BITS-1:0]]
                   | {32{bound_hit}} & bound_word[cfg_addr[UNIT_BITS-1:0]];

  always_ff @(posedge clk) begin
    cfg_rdata <= read_data;
  end

endmodule
