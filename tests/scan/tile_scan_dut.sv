// ---------------------------------------------------------------------------
// tile_scan_dut.sv: tile netlist with its functional inputs held
// ---------------------------------------------------------------------------
module scan_dut (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  nfa_tile u_tile (
    .clk          (clk),
    .rst_sync     (1'b0),
    .class_vec    (32'b0),
    .byte_valid   (1'b0),
    .byte_sop     (1'b0),
    .halt         (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     (12'b0),
    .cfg_wdata    (32'b0),
    .cfg_rdata    (),
    .event_valid  (),
    .event_state  (),
    .event_offset (),
    .event_tag    (),
    .event_ready  (1'b0),
    .hold         (),
    .chain_in     (4'b0),
    .chain_out    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
