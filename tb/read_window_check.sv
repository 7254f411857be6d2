// ---------------------------------------------------------------------------
// read_window_check.sv: class and tile read data stable before capture
// ---------------------------------------------------------------------------
module read_window_check (
  input  logic             clk,
  input  logic             capture,
  input  logic [7:0]       class_read,
  input  logic [7:0]       config_read,
  input  logic [7:0][31:0] class_vec,
  input  logic [7:0][31:0] config_rdata
);

  logic [7:0]       class_read_before;
  logic [7:0]       config_read_before;
  logic [7:0][31:0] class_before;
  logic [7:0][31:0] config_before;
  int               captures = 0;
  int               failures = 0;
  bit               changed;

  // Every tile is compared, not only the one read, because the timing
  // exception covers the paths from all of them.
  always @(posedge clk) begin
    if (capture === 1'b1) begin
      captures++;
      changed = 1'b0;
      if (class_read !== class_read_before || config_read !== config_read_before) begin
        changed = 1'b1;
        $error("read window: read selects changed one cycle before the capture (%h %h to %h %h)",
               class_read_before, config_read_before, class_read, config_read);
      end
      for (int t = 0; t < 8; t++) begin
        if (class_vec[t] !== class_before[t]) begin
          changed = 1'b1;
          $error("read window: class vector of tile %0d changed one cycle before the capture (%h to %h)",
                 t, class_before[t], class_vec[t]);
        end
        if (config_rdata[t] !== config_before[t]) begin
          changed = 1'b1;
          $error("read window: read data of tile %0d changed one cycle before the capture (%h to %h)",
                 t, config_before[t], config_rdata[t]);
        end
      end
      failures += int'(changed);
    end
    class_read_before  <= class_read;
    config_read_before <= config_read;
    class_before       <= class_vec;
    config_before      <= config_rdata;
  end

  final begin
    if (captures == 0) begin
      $error("read window: no class or tile read was captured");
      $display("READ WINDOW FAIL no capture");
    end else if (failures > 0) begin
      $display("READ WINDOW FAIL %0d of %0d captures", failures, captures);
    end else begin
      $display("READ WINDOW PASS %0d captures", captures);
    end
  end

endmodule

bind core_registers read_window_check u_read_window_check (
  .clk          (clk),
  .capture      ((state == WAIT) & (wait_count == 2'd0) & ~access_write),
  .class_read   (class_read),
  .config_read  (config_read),
  .class_vec    (class_vec),
  .config_rdata (config_rdata)
);
