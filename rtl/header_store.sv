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
    end

endmodule
