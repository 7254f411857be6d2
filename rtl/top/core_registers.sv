// ---------------------------------------------------------------------------
// core_registers.sv: core-side registers, windows and BIST control
// ---------------------------------------------------------------------------
module core_registers (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             request,
  input  logic             request_write,
  input  logic [2:0]       request_target,
  input  logic [14:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  input  logic             busy,
  input  logic             halt,
  output logic             enable,
  output logic             pause,

  output logic             maint_select,
  output logic [7:0]       maint_addr,
  output logic [7:0]       maint_write,
  output logic [31:0]      maint_wdata,

  output logic             bist_clear,
  output logic             bist_check,
  output logic             bist_expect,
  input  logic [7:0]       bist_fail,

  output logic             config_load,
  output logic [7:0]       config_write,
  output logic [11:0]      config_addr,
  output logic [31:0]      config_wdata,

  input  logic [7:0][31:0] class_vec,
  input  logic [7:0][31:0] config_rdata
);

  localparam logic [2:0] TARGET_CTRL      = 3'd0;
  localparam logic [2:0] TARGET_STATUS    = 3'd1;
  localparam logic [2:0] TARGET_BIST      = 3'd2;
  localparam logic [2:0] TARGET_CLASS     = 3'd3;
  localparam logic [2:0] TARGET_CLASS_ALL = 3'd4;
  localparam logic [2:0] TARGET_TILE      = 3'd5;
  localparam logic [2:0] TARGET_TILE_ALL  = 3'd6;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------
  // Not reset: after a core reset the request must be seen low once, as it
  // really is, before a new access is taken.
  logic request_seen;
  logic armed;

  sync_bit u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (~request_seen) begin
      armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access capture
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT,
    REPLY,
    HOLD
  } state_t;

  state_t      state;
  logic        capture;
  logic        capture_clk;
  logic        access_write;
  logic [2:0]  access_target;
  logic [14:0] access_addr;
  logic [31:0] access_wdata;

  assign capture = (state == IDLE) & request_seen & armed;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write  <= request_write;
    access_target <= request_target;
    access_addr   <= request_addr;
    access_wdata  <= request_wdata;
  end

  // ---------------------------------------------------------------------------
  // Decode and refusal
  // ---------------------------------------------------------------------------
  logic       is_ctrl;
  logic       is_status;
  logic       is_bist;
  logic       is_class;
  logic       is_tile;
  logic       is_class_any;
  logic       is_tile_any;
  logic [2:0] tile;
  logic [7:0] tile_select;
  logic [7:0] write_mask;
  logic       maintenance;
  logic       refused;
  logic       class_start;
  logic       tile_start;
  logic       bist_start;
  logic       bist_running;
  logic       bist_done;
  logic [1:0] wait_count;

  assign is_ctrl      = access_target == TARGET_CTRL;
  assign is_status    = access_target == TARGET_STATUS;
  assign is_bist      = access_target == TARGET_BIST;
  assign is_class     = access_target == TARGET_CLASS;
  assign is_tile      = access_target == TARGET_TILE;
  assign is_class_any = is_class | (access_target == TARGET_CLASS_ALL);
  assign is_tile_any  = is_tile | (access_target == TARGET_TILE_ALL);

  // CLASS holds the tile in address bits 12:10, TILE in bits 16:14.
  assign tile        = is_class ? access_addr[10:8] : access_addr[14:12];
  assign tile_select = 8'd1 << tile;
  assign write_mask  = is_class | is_tile ? tile_select : 8'hFF;

  assign maintenance = is_class_any | is_tile_any | is_bist & access_wdata[0];
  assign refused     = maintenance & (enable | busy | bist_running)
                     | is_ctrl & access_write & access_wdata[0] & bist_running;

  assign class_start = (state == CHECK) & ~refused & is_class_any;
  assign tile_start  = (state == CHECK) & ~refused & is_tile_any;
  assign bist_start  = (state == CHECK) & ~refused & is_bist & access_wdata[0];

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // Class and tile accesses wait four cycles: the class word reaches the
  // class register two edges after its address, the tile's read data passes
  // its own register and the spine register, and one more brings it here.
  logic [31:0] status_word;
  logic [31:0] window_rdata;

  assign status_word = {16'd0, bist_fail, 3'd0, halt, bist_done, bist_running, busy, enable};

  // one-hot read selects, registered so that the wide mux starts at a flop
  logic [7:0] class_read;
  logic [7:0] config_read;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      class_read  <= tile_select & {8{is_class}};
      config_read <= tile_select & {8{is_tile}};
    end
  end

  always_comb begin
    window_rdata = 32'd0;
    for (int t = 0; t < 8; t++) begin
      window_rdata = window_rdata
                   | class_vec[t] & {32{class_read[t]}}
                   | config_rdata[t] & {32{config_read[t]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      enable      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (~refused & (is_class_any | is_tile_any)) begin
            state <= WAIT;
          end else begin
            state <= REPLY;
          end
          if (~refused & is_ctrl & access_write) begin
            enable <= access_wdata[0];
          end
        end
        WAIT: begin
          if (wait_count == 2'd0) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          state       <= HOLD;
          acknowledge <= 1'b1;
        end
        HOLD: begin
          if (~request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      wait_count <= 2'd3;
    end else if (state == WAIT) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  // response, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      response_error <= refused;
      if (refused | access_write) begin
        response_rdata <= 32'd0;
      end else if (is_ctrl) begin
        response_rdata <= {31'd0, enable};
      end else if (is_status) begin
        response_rdata <= status_word;
      end
    end else if ((state == WAIT) & (wait_count == 2'd0) & ~access_write) begin
      response_rdata <= window_rdata;
    end
  end

  // The stream converter stops issuing bytes while the SRAMs or the tile
  // configuration are in use, since a packet may still be open.
  assign pause = (state == WAIT) | bist_running;

  // ---------------------------------------------------------------------------
  // Maintenance port of the class SRAMs
  // ---------------------------------------------------------------------------
  logic       bist_active;
  logic       bist_op_write;
  logic [7:0] bist_op_addr;
  logic       bist_op_bit;
  logic       maint_load;
  logic       maint_clk;

  assign maint_load = bist_active | class_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      maint_select <= 1'b0;
      maint_write  <= 8'd0;
    end else begin
      maint_select <= bist_active | class_start
                    | maint_select & (state == WAIT) & (wait_count != 2'd0);
      if (bist_active) begin
        maint_write <= {8{bist_op_write}};
      end else if (class_start & access_write) begin
        maint_write <= write_mask;
      end else begin
        maint_write <= 8'd0;
      end
    end
  end

  clock_gate u_maint_gate (
    .clk         (clk),
    .enable      (maint_load),
    .test_enable (scan_en),
    .clk_gated   (maint_clk)
  );

  always_ff @(posedge maint_clk) begin
    maint_addr  <= bist_active ? bist_op_addr : access_addr[7:0];
    maint_wdata <= bist_active ? {32{bist_op_bit}} : access_wdata;
  end

  // ---------------------------------------------------------------------------
  // Tile configuration
  // ---------------------------------------------------------------------------
  // The registers of address, data and write strobe stand beside each tile
  // and load at the end of the check cycle.
  assign config_load  = state == CHECK;
  assign config_write = write_mask & {8{tile_start & access_write}};
  assign config_addr  = access_addr[11:0];
  assign config_wdata = access_wdata;

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------
  assign bist_clear = bist_start;

  march_bist u_bist (
    .clk        (clk),
    .rst        (rst),
    .start      (bist_start),
    .active     (bist_active),
    .op_write   (bist_op_write),
    .op_addr    (bist_op_addr),
    .op_bit     (bist_op_bit),
    .check      (bist_check),
    .expect_bit (bist_expect),
    .running    (bist_running),
    .done       (bist_done)
  );

endmodule
