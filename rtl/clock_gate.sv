// ------------------------------------------------------------------
// clock_gate.sv : integrated clock gate with test enable
// ------------------------------------------------------------------

module clock_gate (
    input  logic clk_in,
    input  logic enable,
    input  logic test_enable,
    output logic clk_out
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clk_in),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (clk_out)
    );

endmodule
