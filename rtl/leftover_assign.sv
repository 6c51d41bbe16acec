// ------------------------------------------------------------------
// leftover_assign.sv : nearest seed for leftovers, two rows
// ------------------------------------------------------------------

module leftover_assign (
    input  logic             clk,
    input  logic             test_enable,
    input  logic             prepare,
    input  logic [1:0]       prepare_pair,
    input  logic [3:0][7:0]  seed_row,
    input  logic [3:0][7:0]  seed_column,
    input  logic [3:0]       seed_enable,
    input  logic [3:0]       radius,
    input  logic [15:0]      leftover,
    output logic [15:0]      reassign,
    output logic [15:0][2:0] owner_code
);

    logic                 distance_clock;
    logic [1:0][3:0][6:0] row_distance;
    logic [7:0][3:0][6:0] column_distance;
    logic [7:0][3:0]      column_negative;
    logic [6:0]           radius_distance;

    clock_gate u_gate_distance (
        .clk_in      (clk),
        .enable      (prepare),
        .test_enable (test_enable),
        .clk_out     (distance_clock)
    );

    // ------------------------------------------------------------------
    // Row distances of the next pair, one cycle ahead
    // ------------------------------------------------------------------
    for (genvar h = 0; h < 2; h++) begin : g_half
        for (genvar k = 0; k < 4; k++) begin : g_seed
            /* verilator lint_off UNUSEDSIGNAL */
            logic [8:0] distance;
            /* verilator lint_on UNUSEDSIGNAL */

            absolute_difference #(.WIDTH(9)) u_row_distance (
                .minuend    ({3'b000, prepare_pair, 1'(h), 3'b100}),
                .subtrahend ({seed_row[k][7], seed_row[k]}),
                .magnitude  (distance)
            );

            always_ff @(posedge distance_clock) begin
                row_distance[h][k] <= distance[6:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Column distances, fixed for the cluster
    // ------------------------------------------------------------------
    // A negative difference is kept inverted, and its +1 goes in as the
    // carry of the distance adder, to keep the negate off the path
    for (genvar c = 0; c < 8; c++) begin : g_column
        for (genvar k = 0; k < 4; k++) begin : g_seed
            /* verilator lint_off UNUSEDSIGNAL */
            logic [8:0] difference;
            /* verilator lint_on UNUSEDSIGNAL */

            prefix_adder #(.WIDTH(9)) u_column_difference (
                .augend   (9'(8 * c + 4)),
                .addend   (~{seed_column[k][7], seed_column[k]}),
                .carry_in (1'b1),
                .sum      (difference)
            );

            assign column_negative[c][k] = difference[8];
            assign column_distance[c][k] = difference[6:0] ^ {7{difference[8]}};
        end
    end

    assign radius_distance = {radius, 3'b000};

    // ------------------------------------------------------------------
    // Nearest seed per pixel
    // ------------------------------------------------------------------
    for (genvar p = 0; p < 16; p++) begin : g_pixel
        logic [3:0][7:0] distance;
        logic [3:0]      beyond;
        logic [5:0]      closer;
        logic [3:0]      nearest;
        logic            in_radius;

        for (genvar k = 0; k < 4; k++) begin : g_seed
            prefix_adder #(.WIDTH(8)) u_distance (
                .augend   ({1'b0, row_distance[p/8][k]}),
                .addend   ({1'b0, column_distance[p%8][k]}),
                .carry_in (column_negative[p%8][k]),
                .sum      (distance[k])
            );

            magnitude_compare #(.WIDTH(8)) u_radius (
                .left  ({1'b0, radius_distance}),
                .right (distance[k]),
                .less  (beyond[k])
            );
        end

        // Pairs (1,0) (2,0) (2,1) (3,0) (3,1) (3,2): the later seed is strictly closer
        for (genvar pair = 0; pair < 6; pair++) begin : g_pair
            localparam int LATER   = (pair < 1) ? 1 : (pair < 3) ? 2 : 3;
            localparam int EARLIER = (pair < 1) ? 0 : (pair < 3) ? pair - 1 : pair - 3;

            magnitude_compare #(.WIDTH(8)) u_closer (
                .left  (distance[LATER]),
                .right (distance[EARLIER]),
                .less  (closer[pair])
            );
        end

        // Ties go to the lowest seed index
        assign nearest[0] = seed_enable[0]
                          & (~seed_enable[1] | ~closer[0])
                          & (~seed_enable[2] | ~closer[1])
                          & (~seed_enable[3] | ~closer[3]);
        assign nearest[1] = seed_enable[1]
                          & (~seed_enable[0] | closer[0])
                          & (~seed_enable[2] | ~closer[2])
                          & (~seed_enable[3] | ~closer[4]);
        assign nearest[2] = seed_enable[2]
                          & (~seed_enable[0] | closer[1])
                          & (~seed_enable[1] | closer[2])
                          & (~seed_enable[3] | ~closer[5]);
        assign nearest[3] = seed_enable[3]
                          & (~seed_enable[0] | closer[3])
                          & (~seed_enable[1] | closer[4])
                          & (~seed_enable[2] | closer[5]);

        // A radius of 0 turns reassignment off, even at distance 0
        assign in_radius = (|radius) & |(seed_enable & ~beyond);

        assign reassign[p]      = leftover[p] & in_radius;
        assign owner_code[p][0] = nearest[0] | nearest[2];
        assign owner_code[p][1] = nearest[1] | nearest[2];
        assign owner_code[p][2] = nearest[3];
    end

endmodule
