// ------------------------------------------------------------------
// sram_256x32.sv : 256x32 dual-port SRAM macro wrapper
// ------------------------------------------------------------------

module sram_256x32 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] port0_data;
    logic        clk_write;
    logic        clk_read;

    // Each port is clocked only in the cycles in which it is selected, so
    // that its clock branch stops with no traffic. The macro latches its
    // select on every rising edge, so the select stays on the pin as well.
    // Behind the gate the read data holds its last value where an
    // unselected edge would have made it unknown: each read-data register
    // loads in the cycle after its read and at no other time.
    clock_gate u_gate_write (
        .clk_in      (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .clk_out     (clk_write)
    );

    clock_gate u_gate_read (
        .clk_in      (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .clk_out     (clk_read)
    );

    // Port 0 only writes, port 1 only reads
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk_write),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (port0_data),
        .clk1   (clk_read),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
