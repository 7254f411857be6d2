// ---------------------------------------------------------------------------
// stream_converter.sv: 64-bit beats to one byte per cycle
// ---------------------------------------------------------------------------
module stream_converter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        enable,
  input  logic        halt,
  input  logic        pause,

  output logic [7:0]  issue_byte,
  output logic        issue_sop,
  output logic        issue_valid,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic [7:0]  head_left;
  logic        tail_valid;
  logic [63:0] tail_data;
  logic [7:0]  tail_keep;
  logic        tail_last;
  logic        ready;
  logic        in_packet;

  logic        take;
  logic        advance;
  logic [7:0]  lowest;
  logic [7:0]  remaining;
  logic        has_byte;
  logic        issue_now;
  logic        pop;
  logic        head_fill;
  logic        input_to_head;
  logic        head_from_tail;
  logic        tail_fill;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        in_packet_next;
  logic        head_clk;
  logic        tail_clk;

  assign take      = s_axis_tvalid & ready;
  assign advance   = ~halt & ~pause;
  assign lowest    = head_left & (~head_left + 8'd1);
  assign remaining = head_left & ~lowest;
  assign has_byte  = |head_left;
  assign issue_now = head_valid & advance & has_byte;
  assign pop       = head_valid & advance & ~|remaining;

  // slot moves
  assign head_from_tail  = pop & tail_valid;
  assign input_to_head   = ~head_from_tail & (pop | ~head_valid);
  assign head_fill       = head_from_tail | take & input_to_head;
  assign tail_fill       = take & (pop ? tail_valid : head_valid);
  assign head_valid_next = pop ? tail_valid | take : head_valid | take;
  assign tail_valid_next = pop ? tail_valid & take : tail_valid | take & head_valid;
  assign in_packet_next  = take ? ~s_axis_tlast : in_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_packet  <= 1'b0;
      ready      <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_packet  <= in_packet_next;
      ready      <= ~(head_valid_next & tail_valid_next) & (enable | in_packet_next);
    end
  end

  assign s_axis_tready = ready;

  // Lanes still to issue from the head beat. s_axis_tvalid arrives late,
  // so it only selects between the input keep and a value formed ahead.
  logic [7:0] head_left_kept;

  assign head_left_kept = head_from_tail ? tail_keep
                        : issue_now      ? remaining
                        :                  head_left;

  always_ff @(posedge clk) begin
    head_left <= take & input_to_head ? s_axis_tkeep : head_left_kept;
  end

  // slot data
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_tail ? tail_data : s_axis_tdata;
    head_last <= head_from_tail ? tail_last : s_axis_tlast;
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_fill),
    .test_enable (scan_en),
    .clk_gated   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= s_axis_tdata;
    tail_keep <= s_axis_tkeep;
    tail_last <= s_axis_tlast;
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------
  logic [7:0] head_byte;
  logic       sop_pending;

  always_comb begin
    head_byte = 8'd0;
    for (int lane = 0; lane < 8; lane++) begin
      head_byte = head_byte | head_data[8*lane +: 8] & {8{lowest[lane]}};
    end
  end

  // The byte is reset as well as the valid bit, so that the SRAM address
  // is never unknown: the kit's memory model clears its array on an
  // unknown address.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_byte  <= 8'd0;
      issue_sop   <= 1'b0;
    end else if (~halt) begin
      issue_valid <= issue_now;
      if (issue_now) begin
        issue_byte <= head_byte;
        issue_sop  <= sop_pending;
      end
    end
  end

  // A packet ends with its tlast beat, even one with no byte kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      sop_pending <= 1'b1;
    end else if (pop) begin
      sop_pending <= head_last | sop_pending & ~has_byte;
    end else if (issue_now) begin
      sop_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  // These follow the SRAM flags, the class registers and the update stage
  // of every tile, so that BUSY is formed here without long wires.
  logic sram_pending;
  logic class_pending;
  logic update_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_pending   <= 1'b0;
      class_pending  <= 1'b0;
      update_pending <= 1'b0;
    end else if (halt) begin
      update_pending <= 1'b0;
    end else begin
      sram_pending   <= issue_valid;
      class_pending  <= sram_pending;
      update_pending <= class_pending;
    end
  end

  // An open packet counts as busy, so that configuration is never changed
  // between two bytes of one packet after ENABLE is cleared.
  assign busy = in_packet | head_valid | tail_valid | issue_valid | sram_pending
              | class_pending | update_pending | halt;

endmodule
