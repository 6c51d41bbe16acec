// ------------------------------------------------------------------
// prefix_adder.sv : Sklansky parallel-prefix adder
// ------------------------------------------------------------------

module prefix_adder #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] augend,
    input  logic [WIDTH-1:0] addend,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

    logic [WIDTH-1:0] half_sum;

    // Position 0 holds the carry input and position i bit i-1, so the
    // carry out of the top bit is never formed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LEVELS:0][WIDTH-1:0] group_generate;
    logic [LEVELS:0][WIDTH-1:0] group_propagate;
    /* verilator lint_on UNUSEDSIGNAL */

    assign half_sum = augend ^ addend;

    // ------------------------------------------------------------------
    // Bit generate and propagate
    // ------------------------------------------------------------------
    assign group_generate[0][0]  = carry_in;
    assign group_propagate[0][0] = 1'b0;

    for (genvar i = 1; i < WIDTH; i++) begin : g_bit
        assign group_generate[0][i]  = augend[i-1] & addend[i-1];
        assign group_propagate[0][i] = half_sum[i-1];
    end

    // ------------------------------------------------------------------
    // Prefix levels
    // ------------------------------------------------------------------
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar i = 0; i < WIDTH; i++) begin : g_node
            localparam int LOWER = ((i >> level) << level) - 1;

            if (((i >> level) & 1) == 1) begin : g_merge
                assign group_generate[level+1][i]  = group_generate[level][i]
                                                   | (group_propagate[level][i] & group_generate[level][LOWER]);
                assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOWER];
            end else begin : g_pass
                assign group_generate[level+1][i]  = group_generate[level][i];
                assign group_propagate[level+1][i] = group_propagate[level][i];
            end
        end
    end

    assign sum = half_sum ^ group_generate[LEVELS];

endmodule
