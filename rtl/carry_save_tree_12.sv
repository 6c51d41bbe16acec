// ------------------------------------------------------------------
// carry_save_tree_12.sv : twelve operands to carry-save pair
// ------------------------------------------------------------------

module carry_save_tree_12 #(
    parameter int WIDTH = 8
) (
    input  logic [11:0][WIDTH-1:0] operands,
    output logic [WIDTH-1:0]       sum,
    output logic [WIDTH-1:0]       carry
);

    // Counts that leave the top column are dropped, because the result fits WIDTH
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0][2:0] low_count;
    logic [WIDTH-1:0][2:0] high_count;
    logic [WIDTH-1:0][2:0] merged_count;
    logic [WIDTH:0]        carry_shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // Layer 1: two 6:3 counters per column
    // ------------------------------------------------------------------
    for (genvar w = 0; w < WIDTH; w++) begin : g_first
        logic [5:0] low_bits;
        logic [5:0] high_bits;

        for (genvar i = 0; i < 6; i++) begin : g_bit
            assign low_bits[i]  = operands[i][w];
            assign high_bits[i] = operands[i+6][w];
        end

        counter_6_3 u_low  (.bits(low_bits),  .count(low_count[w]));
        counter_6_3 u_high (.bits(high_bits), .count(high_count[w]));
    end

    // ------------------------------------------------------------------
    // Layer 2: one 6:3 counter on the six bits of each weight
    // ------------------------------------------------------------------
    for (genvar w = 0; w < WIDTH; w++) begin : g_second
        localparam int ONE  = w;
        localparam int TWO  = (w >= 1) ? w - 1 : 0;
        localparam int FOUR = (w >= 2) ? w - 2 : 0;
        logic [5:0] column_bits;

        assign column_bits[0] = low_count[ONE][0];
        assign column_bits[1] = high_count[ONE][0];
        assign column_bits[2] = (w >= 1) ? low_count[TWO][1]   : 1'b0;
        assign column_bits[3] = (w >= 1) ? high_count[TWO][1]  : 1'b0;
        assign column_bits[4] = (w >= 2) ? low_count[FOUR][2]  : 1'b0;
        assign column_bits[5] = (w >= 2) ? high_count[FOUR][2] : 1'b0;

        counter_6_3 u_merge (.bits(column_bits), .count(merged_count[w]));
    end

    // ------------------------------------------------------------------
    // Layer 3: 3:2 counters to two rows
    // ------------------------------------------------------------------
    assign carry_shifted[0] = 1'b0;

    for (genvar w = 0; w < WIDTH; w++) begin : g_third
        localparam int TWO  = (w >= 1) ? w - 1 : 0;
        localparam int FOUR = (w >= 2) ? w - 2 : 0;
        logic [2:0] column_bits;

        assign column_bits[0] = merged_count[w][0];
        assign column_bits[1] = (w >= 1) ? merged_count[TWO][1]  : 1'b0;
        assign column_bits[2] = (w >= 2) ? merged_count[FOUR][2] : 1'b0;

        counter_3_2 u_final (
            .bits  (column_bits),
            .sum   (sum[w]),
            .carry (carry_shifted[w+1])
        );
    end

    assign carry = carry_shifted[WIDTH-1:0];

endmodule
