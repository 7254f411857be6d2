// ---------------------------------------------------------------------------
// match_queue.sv: event FIFO and match stream output register
// ---------------------------------------------------------------------------
module match_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write,
  input  logic [43:0] write_data,
  output logic        full,
  output logic        almost_full,

  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 16;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [43:0] entry [DEPTH];
  logic        read;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [43:0] data;

    assign entry_write = write & (write_pointer == 4'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[e] = data;
  end

  // ---------------------------------------------------------------------------
  // Pointers and level
  // ---------------------------------------------------------------------------
  logic out_valid;

  assign read = (count != 5'd0) & (~out_valid | m_axis_tready);

  // m_axis_tready arrives late, so it only selects among sums formed ahead.
  logic [3:0] read_pointer_next;
  logic [4:0] count_up;
  logic [4:0] count_down;
  logic [4:0] count_written;

  assign read_pointer_next = read_pointer + 4'd1;
  assign count_up          = count + 5'd1;
  assign count_down        = count - 5'd1;
  assign count_written     = write ? count : count_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (read) begin
        read_pointer <= read_pointer_next;
        count        <= count_written;
      end else if (write) begin
        count <= count_up;
      end
    end
  end

  assign full        = count[4];
  assign almost_full = count >= 5'd12;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic [43:0] out_data;
  logic        out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (~out_valid | m_axis_tready) begin
      out_valid <= count != 5'd0;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_pointer];
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = {20'd0, out_data};
  assign m_axis_tlast  = 1'b1;

endmodule
