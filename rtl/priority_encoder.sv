// ------------------------------------------------------------------
// priority_encoder.sv : lowest set bit by prefix OR tree
// ------------------------------------------------------------------

module priority_encoder #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] request,
    output logic [WIDTH-1:0] grant
);

    localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

    // any_below[level][i] covers the requests below bit i seen so far
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LEVELS:0][WIDTH-1:0] any_below;
    /* verilator lint_on UNUSEDSIGNAL */

    assign any_below[0][0] = 1'b0;

    for (genvar i = 1; i < WIDTH; i++) begin : g_bit
        assign any_below[0][i] = request[i-1];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar i = 0; i < WIDTH; i++) begin : g_node
            localparam int LOWER = ((i >> level) << level) - 1;

            if (((i >> level) & 1) == 1) begin : g_merge
                assign any_below[level+1][i] = any_below[level][i] | any_below[level][LOWER];
            end else begin : g_pass
                assign any_below[level+1][i] = any_below[level][i];
            end
        end
    end

    assign grant = request & ~any_below[LEVELS];

endmodule
