// ---------------------------------------------------------------------------
// unscanned_netlist.v : one plain flip-flop after the scan swap
// ---------------------------------------------------------------------------

module unscanned_netlist (clk, scan_en, scan_in, d, q);
  input clk, scan_en, scan_in, d;
  output [1:0] q;

  sky130_fd_sc_hd__sdfxtp_1 u_scanned (.CLK(clk), .D(d), .SCD(scan_in), .SCE(scan_en), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 u_missed (.CLK(clk), .D(q[0]), .Q(q[1]));
endmodule
