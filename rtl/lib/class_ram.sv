// ---------------------------------------------------------------------------
// class_ram.sv: 256 x 32 class memory wrapper
// ---------------------------------------------------------------------------
module class_ram (
  input  logic        clk,
  input  logic [7:0]  addr,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // ce_in stays high: the kit's model drives X on rd_out while it is low.
  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (1'b1),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
