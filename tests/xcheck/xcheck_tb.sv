// ---------------------------------------------------------------------------
// xcheck_tb.sv: engine control outputs known after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_CYCLES = 200;
  localparam int TIMEOUT     = 100;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [19:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        checking = 1'b0;
  int          unknown = 0;
  int          samples = 0;

  nfa_engine u_engine (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .s_axis_tdata  (64'b0),
    .s_axis_tkeep  (8'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'b0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      ()
  );

  // Clocks, 1 GHz core and 100 MHz APB
  always #0.5 clk = !clk;
  always #5 pclk = !pclk;

  // Control outputs on both clocks
  task automatic sample(string domain);
    logic [4:0] controls;
    controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr};
    samples++;
    if ($isunknown(controls)) begin
      if (unknown < 5)
        $display("xcheck: %s edge at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b",
                 domain, $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr);
      unknown++;
    end
  endtask

  always @(posedge clk) if (checking) sample("clk");
  always @(posedge pclk) if (checking) sample("pclk");

  // One read, setup and access phases
  task automatic apb_read(logic [19:0] address);
    int waited;
    @(posedge pclk);
    apb_psel  <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TIMEOUT);
    $display("xcheck: read 0x%05h gives 0x%08h, pslverr %b, after %0d cycles", address, apb_prdata, apb_pslverr, waited);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Both resets for their minimum length, then reads of a register on
  // each side of the clock crossing and an unmapped address
  initial begin
    int reset_ns;
    if (!$value$plusargs("reset_ns=%d", reset_ns))
      reset_ns = 50;
    #(reset_ns);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    checking = 1'b1;

    apb_read(20'h00000);
    apb_read(20'h00010);
    apb_read(20'h00020);
    repeat (CORE_CYCLES) @(posedge clk);

    if (unknown)
      $error("XCHECK FAIL %0d of %0d samples hold an unknown control output", unknown, samples);
    else
      $display("XCHECK PASS %0d samples", samples);
    $finish;
  end

endmodule
