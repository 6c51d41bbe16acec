// ------------------------------------------------------------------
// header_store.sv : window header memory and read register
// ------------------------------------------------------------------

module header_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // ingest write
    input  logic        write_enable,
    input  logic [7:0]  write_slot,
    input  logic [31:0] write_data,

    // matcher read, registered
    input  logic        read_enable,
    input  logic [7:0]  read_slot,
    output logic [31:0] header_data
);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic clk_unit;
    logic clk_header;
    logic read_arriving;

    clock_gate u_unit_gate (
        .clk_in      (clk),
        .enable      (~rst_n | read_enable | read_arriving),
        .test_enable (test_enable),
        .clk_out     (clk_unit)
    );

    clock_gate u_gate_header (
        .clk_in      (clk_unit),
        .enable      (read_arriving),
        .test_enable (test_enable),
        .clk_out     (clk_header)
    );

    // ------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------

    logic [31:0] read_data;

    sram_256x32 u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (write_enable),
        .write_address (write_slot),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_slot),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            read_arriving <= 1'b0;
        end else begin
            read_arriving <= read_enable;
        end
    end

    always_ff @(posedge clk_header) begin
        header_data <= read_data;
        header_load_on_arrival : assert (!rst_n || test_enable || read_arriving);
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Behind the port gates the read data holds its last value, where the
    // ungated macro drove it unknown after an unselected edge, so the read
    // register must load in the cycle after each read and at no other time.
    // A gated clock is high at a falling edge of clk exactly when its
    // registers loaded on the rising edge before, and read_enable two falling
    // edges back is the read that such a load belongs to. The check inside
    // the register's block follows whichever clock the register is on.
    header_load_after_read : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
        !$past(read_enable, 2) || clk_header);

    header_load_only_after_read : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
        !clk_header || $past(read_enable, 2));

endmodule
