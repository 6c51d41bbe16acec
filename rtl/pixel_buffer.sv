// ------------------------------------------------------------------
// pixel_buffer.sv : four window row banks and read register
// ------------------------------------------------------------------

module pixel_buffer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // ingest write, one row per bank
    input  logic             write_enable,
    input  logic [8:0]       write_address,
    input  logic [3:0][31:0] write_data,

    // matcher read, registered rows to the engines
    input  logic             read_enable,
    input  logic             read_possible,
    input  logic [8:0]       read_address,
    output logic [3:0][31:0] rows_data
);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic clk_unit;
    logic clk_rows;
    logic read_arriving;

    clock_gate u_unit_gate (
        .clk_in      (clk),
        .enable      (~rst_n | read_possible | read_arriving),
        .test_enable (test_enable),
        .clk_out     (clk_unit)
    );

    clock_gate u_gate_rows (
        .clk_in      (clk_unit),
        .enable      (read_arriving),
        .test_enable (test_enable),
        .clk_out     (clk_rows)
    );

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    logic [3:0][31:0] read_data;

    sram_512x32 u_bank0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[0]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[0])
    );

    sram_512x32 u_bank1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[1]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[1])
    );

    sram_512x32 u_bank2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[2]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[2])
    );

    sram_512x32 u_bank3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[3]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[3])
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

    always_ff @(posedge clk_rows) begin
        rows_data <= read_data;
        rows_load_on_arrival : assert (!rst_n || test_enable || read_arriving);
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
    // The unit gate opens on the matcher's registered superset of the read
    // enable, which arrives too late for a root gate
    read_inside_possible : assert property (@(posedge clk) disable iff (!rst_n)
        !read_enable || read_possible);

    rows_load_after_read : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
        !$past(read_enable, 2) || clk_rows);

    rows_load_only_after_read : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
        !clk_rows || $past(read_enable, 2));

endmodule
