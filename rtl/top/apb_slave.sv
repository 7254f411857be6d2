// ---------------------------------------------------------------------------
// apb_slave.sv: APB decode, local registers and request side
// ---------------------------------------------------------------------------
module apb_slave #(
  parameter logic [31:0] ID = 32'h4E46_7100
) (
  input  logic        pclk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [19:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset,
  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [14:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // core-side targets
  localparam logic [2:0] TARGET_CTRL      = 3'd0;
  localparam logic [2:0] TARGET_STATUS    = 3'd1;
  localparam logic [2:0] TARGET_BIST      = 3'd2;
  localparam logic [2:0] TARGET_CLASS     = 3'd3;
  localparam logic [2:0] TARGET_CLASS_ALL = 3'd4;
  localparam logic [2:0] TARGET_TILE      = 3'd5;
  localparam logic [2:0] TARGET_TILE_ALL  = 3'd6;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core domain
  // ---------------------------------------------------------------------------
  // Neither is reset. After an APB reset the acknowledge must be seen as it
  // is, and PSTATUS must be right in the first access after the reset.
  logic acknowledge_seen;
  logic core_reset_seen;

  sync_bit u_sync_acknowledge (
    .clk (pclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_bit u_sync_core_reset (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic        start;
  logic        aligned;
  logic        hit_id;
  logic        hit_pstatus;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_bist;
  logic        hit_class;
  logic        hit_class_all;
  logic        hit_tile;
  logic        hit_tile_all;
  logic        core_access;
  logic        local_read;
  logic [2:0]  target;
  logic [31:0] local_rdata;

  assign aligned       = apb_paddr[1:0] == 2'd0;
  assign hit_id        = aligned & (apb_paddr[19:2] == 18'h0);
  assign hit_pstatus   = aligned & (apb_paddr[19:2] == 18'h1);
  assign hit_ctrl      = aligned & (apb_paddr[19:2] == 18'h4);
  assign hit_status    = aligned & (apb_paddr[19:2] == 18'h5);
  assign hit_bist      = aligned & (apb_paddr[19:2] == 18'h6);
  assign hit_class     = aligned & (apb_paddr[19:13] == 7'h08);
  assign hit_class_all = aligned & (apb_paddr[19:10] == 10'h048);
  assign hit_tile      = aligned & (apb_paddr[19:17] == 3'h2);
  assign hit_tile_all  = aligned & (apb_paddr[19:14] == 6'h18);

  // Read-only and write-only registers answer the wrong direction locally
  // with an error, so the core side sees only legal accesses.
  assign core_access = hit_ctrl | hit_class | hit_tile
                     | (hit_status & ~apb_pwrite)
                     | (apb_pwrite & (hit_bist | hit_class_all | hit_tile_all));
  assign local_read  = ~apb_pwrite & (hit_id | hit_pstatus);

  always_comb begin
    target = TARGET_CTRL;
    if (hit_status) begin
      target = TARGET_STATUS;
    end
    if (hit_bist) begin
      target = TARGET_BIST;
    end
    if (hit_class) begin
      target = TARGET_CLASS;
    end
    if (hit_class_all) begin
      target = TARGET_CLASS_ALL;
    end
    if (hit_tile) begin
      target = TARGET_TILE;
    end
    if (hit_tile_all) begin
      target = TARGET_TILE_ALL;
    end
  end

  assign local_rdata = hit_id      ? ID
                     : hit_pstatus ? {31'd0, core_reset_seen}
                     :               32'd0;

  // ---------------------------------------------------------------------------
  // Request hold registers
  // ---------------------------------------------------------------------------
  // Held from the setup phase until the acknowledge falls; the core side
  // samples them only while it sees the request high.
  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT
  } state_t;

  state_t state;
  logic   after_reset;
  logic   hold_load;
  logic   hold_clk;

  // A transfer starts in its setup phase. The first one after an APB reset
  // may start in its access phase, because its setup phase can fall in the
  // last cycles of the synchronized reset.
  assign start     = apb_psel & (~apb_penable | after_reset) & (state == IDLE);
  assign hold_load = start & core_access;

  always_ff @(posedge pclk) begin
    if (rst) begin
      after_reset <= 1'b1;
    end else if (start) begin
      after_reset <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write  <= apb_pwrite;
    request_target <= target;
    request_addr   <= apb_paddr[16:2];
    request_wdata  <= apb_pwdata;
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  // A new request waits for the acknowledge of the last one to fall. A core
  // reset seen at any point before the acknowledge ends the access with an
  // error.
  always_ff @(posedge pclk) begin
    if (rst) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (core_access & ~core_reset_seen) begin
              state <= START;
            end else begin
              apb_pready  <= 1'b1;
              apb_pslverr <= ~local_read;
              apb_prdata  <= local_rdata;
            end
          end
        end
        START: begin
          if (core_reset_seen) begin
            state       <= IDLE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (~acknowledge_seen) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (core_reset_seen | acknowledge_seen) begin
            state       <= IDLE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= core_reset_seen | response_error;
            apb_prdata  <= core_reset_seen ? 32'd0 : response_rdata;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
