// ---------------------------------------------------------------------------
// clean_netlist.v : approved cells only, with one SRAM macro
// ---------------------------------------------------------------------------

module clean_unit (clk, gate, scan_en, d, scan_in, q);
  input clk, gate, scan_en, d, scan_in;
  output q;
  wire gated, n1, n2;

  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(clk), .GATE(gate), .SCE(scan_en), .GCLK(gated));
  sky130_fd_sc_hd__nand3_1 u_nand (.A(d), .B(n2), .C(gate), .Y(n1));
  sky130_fd_sc_hd__sdfxtp_1 u_flop (.CLK(gated), .D(n1), .SCD(scan_in), .SCE(scan_en), .Q(n2));
  sky130_fd_sc_hd__buf_2 u_out (.A(n2), .X(q));
endmodule

module clean_netlist (clk, rst_n, gate, scan_en, d, scan_in, q, r);
  input clk, rst_n, gate, scan_en, d, scan_in;
  output [1:0] q;
  output r;
  wire clk_root, tie_high, tie_low;

  sky130_fd_sc_hd__clkbuf_16 u_root (.A(clk), .X(clk_root));
  clean_unit u_unit0 (.clk(clk_root), .gate(gate), .scan_en(scan_en), .d(d), .scan_in(scan_in), .q(q[0]));
  clean_unit u_unit1 (.clk(clk_root), .gate(gate), .scan_en(scan_en), .d(d), .scan_in(q[0]), .q(q[1]));
  sky130_fd_sc_hd__sdfrtp_1 u_state (.CLK(clk_root), .D(d), .RESET_B(rst_n), .SCD(q[1]), .SCE(scan_en), .Q(r));
  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high), .LO(tie_low));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro ();
  sky130_fd_sc_hd__tapvpwrvgnd_1 tap_0 ();
  sky130_fd_sc_hd__decap_3 decap_0 ();
  sky130_fd_sc_hd__fill_1 fill_0 ();
endmodule
