// ---------------------------------------------------------------------------
// tile_slvt_heavy.v: tile netlist with half its cells on SLVT
// ---------------------------------------------------------------------------
module nfa_tile (clk, scan_in, scan_out);
  input  clk;
  input  scan_in;
  output scan_out;

  wire shifted;
  wire buffered;
  wire inverted;

  SDFHx1_ASAP7_75t_R  flop   (.CLK(clk), .D(inverted), .SE(scan_in), .SI(scan_in), .QN(shifted));
  BUFx2_ASAP7_75t_SL  buffer (.A(shifted), .Y(buffered));
  INVx1_ASAP7_75t_SL  invert (.A(buffered), .Y(inverted));
  BUFx2_ASAP7_75t_R   drive  (.A(inverted), .Y(scan_out));
endmodule
