// ------------------------------------------------------------------
// sram_256x32.sv : 256x32 dual-port SRAM macro wrapper
// ------------------------------------------------------------------

module sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,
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
    logic        write_last;
    logic        read_last;

    // Each port is clocked in the cycles in which it is selected and in
    // the one cycle after, and is stopped otherwise, so that its clock
    // branch stops with no traffic. The extra edge is an unselected one:
    // the macro latches its select on each rising edge and keeps the
    // selected row's wordline on while its clock is low, so an access
    // ends only at the next rising edge. A port stopped right after an
    // access would keep its row open, and a write on the other port into
    // that row would meet the open port's bitlines. The select stays on
    // the macro's pin as well.
    clock_gate u_gate_write (
        .clk_in      (clk),
        .enable      (write_enable | write_last),
        .test_enable (test_enable),
        .clk_out     (clk_write)
    );

    clock_gate u_gate_read (
        .clk_in      (clk),
        .enable      (read_enable | read_last),
        .test_enable (test_enable),
        .clk_out     (clk_read)
    );

    always_ff @(posedge clk_write or negedge rst_n) begin
        if (!rst_n) begin
            write_last <= 1'b0;
        end else begin
            write_last <= write_enable;
        end
    end

    always_ff @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            read_last <= 1'b0;
        end else begin
            read_last <= read_enable;
        end
    end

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

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // A port passes the edge of each access and the one edge after it, and
    // no other. A gated clock is high at a falling edge of clk exactly when
    // it passed the rising edge before; the select one falling edge back
    // belongs to that rising edge, and two back to the one before it.
    write_edges_of_access : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
        !($past(write_enable, 1) || $past(write_enable, 2)) || clk_write);

    write_edges_only_of_access : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
        !clk_write || $past(write_enable, 1) || $past(write_enable, 2));

    read_edges_of_access : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
        !($past(read_enable, 1) || $past(read_enable, 2)) || clk_read);

    read_edges_only_of_access : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
        !clk_read || $past(read_enable, 1) || $past(read_enable, 2));

endmodule
