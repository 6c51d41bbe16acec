// ------------------------------------------------------------------
// magnitude_compare.sv : unsigned less-than by prefix tree
// ------------------------------------------------------------------

module magnitude_compare #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] left,
    input  logic [WIDTH-1:0] right,
    output logic             less
);

    localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
    localparam int SIZE   = 1 << LEVELS;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [LEVELS:0][SIZE-1:0] group_less;
    logic [LEVELS:0][SIZE-1:0] group_equal;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // Bit compare, padded with equal bits
    // ------------------------------------------------------------------
    for (genvar i = 0; i < SIZE; i++) begin : g_bit
        if (i < WIDTH) begin : g_used
            assign group_less[0][i]  = ~left[i] & right[i];
            assign group_equal[0][i] = ~(left[i] ^ right[i]);
        end else begin : g_pad
            assign group_less[0][i]  = 1'b0;
            assign group_equal[0][i] = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Merge upper and lower halves
    // ------------------------------------------------------------------
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar m = 0; m < SIZE; m++) begin : g_node
            if (m < (SIZE >> (level + 1))) begin : g_merge
                assign group_less[level+1][m]  = group_less[level][2*m+1]
                                               | (group_equal[level][2*m+1] & group_less[level][2*m]);
                assign group_equal[level+1][m] = group_equal[level][2*m+1] & group_equal[level][2*m];
            end else begin : g_unused
                assign group_less[level+1][m]  = 1'b0;
                assign group_equal[level+1][m] = 1'b1;
            end
        end
    end

    assign less = group_less[LEVELS][0];

endmodule
