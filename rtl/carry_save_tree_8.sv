// ------------------------------------------------------------------
// carry_save_tree_8.sv : eight operands to carry-save pair
// ------------------------------------------------------------------

module carry_save_tree_8 #(
    parameter int WIDTH = 8
) (
    input  logic [7:0][WIDTH-1:0] operands,
    output logic [WIDTH-1:0]      sum,
    output logic [WIDTH-1:0]      carry
);

    // Counts that leave the top column are dropped, because the result fits WIDTH
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0][2:0] column_count;
    logic [WIDTH:0]        chain;
    logic [WIDTH:0]        carry_shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIDTH-1:0]      weight_one;
    logic [WIDTH-1:0]      weight_two;
    logic [WIDTH-1:0]      weight_four;

    // ------------------------------------------------------------------
    // Layer 1: 7:3 counters on operands 0 to 6
    // ------------------------------------------------------------------
    for (genvar w = 0; w < WIDTH; w++) begin : g_count
        localparam int TWO  = (w >= 1) ? w - 1 : 0;
        localparam int FOUR = (w >= 2) ? w - 2 : 0;
        logic [6:0] column_bits;

        for (genvar i = 0; i < 7; i++) begin : g_bit
            assign column_bits[i] = operands[i][w];
        end

        counter_7_3 u_counter (
            .bits  (column_bits),
            .count (column_count[w])
        );

        assign weight_one[w]  = column_count[w][0];
        assign weight_two[w]  = (w >= 1) ? column_count[TWO][1]  : 1'b0;
        assign weight_four[w] = (w >= 2) ? column_count[FOUR][2] : 1'b0;
    end

    // ------------------------------------------------------------------
    // Layer 2: 4:2 compressors with operand 7
    // ------------------------------------------------------------------
    assign chain[0]         = 1'b0;
    assign carry_shifted[0] = 1'b0;

    for (genvar w = 0; w < WIDTH; w++) begin : g_compress
        compressor_4_2 u_compressor (
            .bits      ({operands[7][w], weight_one[w], weight_two[w], weight_four[w]}),
            .carry_in  (chain[w]),
            .sum       (sum[w]),
            .carry     (carry_shifted[w+1]),
            .carry_out (chain[w+1])
        );
    end

    assign carry = carry_shifted[WIDTH-1:0];

endmodule
