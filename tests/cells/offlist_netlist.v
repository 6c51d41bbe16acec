// ---------------------------------------------------------------------------
// offlist_netlist.v : four instances of three unapproved cells
// ---------------------------------------------------------------------------

module offlist_unit (a, b, c, d, y);
  input a, b, c, d;
  output y;

  sky130_fd_sc_hd__nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(y));
endmodule

module offlist_netlist (clk, a, b, c, d, y, q);
  input clk, a, b, c, d;
  output [1:0] y;
  output q;
  wire strong;

  offlist_unit u_unit0 (.a(a), .b(b), .c(c), .d(d), .y(y[0]));
  offlist_unit u_unit1 (.a(b), .b(a), .c(c), .d(d), .y(y[1]));
  sky130_fd_sc_hd__buf_16 u_repair (.A(clk), .X(strong));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(a), .GATE(strong), .Q(q));
endmodule
