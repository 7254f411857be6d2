// ---------------------------------------------------------------------------
// engine_scan_dut.sv: engine netlist with its functional inputs held
// ---------------------------------------------------------------------------
module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Both clocks shift at 100 MHz, in phase. Chains never mix them.
  nfa_engine u_engine (
    .clk           (clk),
    .pclk          (clk),
    .rst_n         (1'b1),
    .presetn       (1'b1),
    .s_axis_tdata  (64'b0),
    .s_axis_tkeep  (8'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (20'b0),
    .apb_pwdata    (32'b0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
