// ------------------------------------------------------------------
// footprint_predictor.sv : predicted charge of one row per cycle
// ------------------------------------------------------------------

module footprint_predictor (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic            issue,
    input  logic [1:0]      seed,
    input  logic [1:0]      step,
    input  logic [3:0][7:0] seed_row,
    input  logic [3:0][7:0] seed_column,
    input  logic [3:0][7:0] slope_row,
    input  logic [3:0][7:0] slope_column,
    output logic            valid,
    output logic [7:0]      row_select,
    output logic [2:0]      owner_code,
    output logic [7:0]      core,
    output logic [7:0]      halo
);

    logic       stage_clock;

    logic [7:0] crossing_row;
    logic [7:0] crossing_column;
    logic [7:0] row_slope;
    logic [7:0] column_slope;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] row_slope_magnitude;
    logic [8:0] column_slope_magnitude;
    logic [6:0] row_distance;
    logic [8:0] column_low_sum;
    logic [8:0] column_high_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0] row_half;
    logic [4:0] row_halo_half;
    logic [2:0] row_offset;
    logic [5:0] row_index;
    logic       row_within_core;
    logic       row_within_halo;
    logic       row_core_fail;
    logic       row_halo_fail;

    logic       prepared_valid;
    logic       prepared_inside;
    logic [2:0] prepared_row;
    logic [2:0] prepared_code;
    logic       prepared_row_core;
    logic       prepared_row_halo;
    logic [5:0] prepared_column_low;
    logic [5:0] prepared_column_high;

    logic [8:0] column_low_ok;
    logic [8:0] column_high_ok;
    logic [7:0] core_next;
    logic [7:0] halo_next;

    clock_gate u_gate_predictor (
        .clk_in      (clk),
        .enable      (issue | prepared_valid),
        .test_enable (test_enable),
        .clk_out     (stage_clock)
    );

    // ------------------------------------------------------------------
    // Stage A: seed select and footprint bounds
    // ------------------------------------------------------------------
    assign crossing_row    = seed_row[seed];
    assign crossing_column = seed_column[seed];
    assign row_slope       = slope_row[seed];
    assign column_slope    = slope_column[seed];

    absolute_difference #(.WIDTH(9)) u_row_slope (
        .minuend    (9'd0),
        .subtrahend ({row_slope[7], row_slope}),
        .magnitude  (row_slope_magnitude)
    );

    absolute_difference #(.WIDTH(9)) u_column_slope (
        .minuend    (9'd0),
        .subtrahend ({column_slope[7], column_slope}),
        .magnitude  (column_slope_magnitude)
    );

    // Row half widths 4 + |slope| / 8 and 12 + |slope| / 8
    prefix_adder #(.WIDTH(5)) u_row_half (
        .augend   (row_slope_magnitude[7:3]),
        .addend   (5'd4),
        .carry_in (1'b0),
        .sum      (row_half)
    );

    prefix_adder #(.WIDTH(5)) u_row_halo_half (
        .augend   (row_slope_magnitude[7:3]),
        .addend   (5'd12),
        .carry_in (1'b0),
        .sum      (row_halo_half)
    );

    // Covered rows start two below the base row, or one below for rr mod 8 >= 4
    prefix_adder #(.WIDTH(3)) u_row_offset (
        .augend   ({1'b0, step}),
        .addend   ({2'b11, crossing_row[2]}),
        .carry_in (1'b0),
        .sum      (row_offset)
    );

    prefix_adder #(.WIDTH(6)) u_row_index (
        .augend   ({crossing_row[7], crossing_row[7:3]}),
        .addend   ({{3{row_offset[2]}}, row_offset}),
        .carry_in (1'b0),
        .sum      (row_index)
    );

    // 8 * row + 4 - rr reduces to 8 * offset + 4 - rr mod 8
    absolute_difference #(.WIDTH(7)) u_row_distance (
        .minuend    ({row_offset[2], row_offset, 3'b100}),
        .subtrahend ({4'b0000, crossing_row[2:0]}),
        .magnitude  (row_distance)
    );

    magnitude_compare #(.WIDTH(5)) u_row_core (
        .left  (row_half),
        .right (row_distance[4:0]),
        .less  (row_core_fail)
    );

    magnitude_compare #(.WIDTH(5)) u_row_halo (
        .left  (row_halo_half),
        .right (row_distance[4:0]),
        .less  (row_halo_fail)
    );

    assign row_within_core = ~row_core_fail;
    assign row_within_halo = ~row_halo_fail;

    // Core columns run from ceil((cc - hc - 4) / 8) to floor((cc + hc - 4) / 8),
    // with hc - 4 = |slope| / 8, and the halo adds one column each side
    prefix_adder #(.WIDTH(9)) u_column_low (
        .augend   ({crossing_column[7], crossing_column}),
        .addend   (~{4'b0000, column_slope_magnitude[7:3]}),
        .carry_in (1'b0),
        .sum      (column_low_sum)
    );

    prefix_adder #(.WIDTH(9)) u_column_high (
        .augend   ({crossing_column[7], crossing_column}),
        .addend   ({4'b0000, column_slope_magnitude[7:3]}),
        .carry_in (1'b0),
        .sum      (column_high_sum)
    );

    always_ff @(posedge stage_clock) begin
        prepared_inside      <= (row_index[5:3] == 3'b000);
        prepared_row         <= row_index[2:0];
        prepared_code        <= {&seed, ^seed, ~seed[0]};
        prepared_row_core    <= row_within_core;
        prepared_row_halo    <= row_within_halo;
        prepared_column_low  <= column_low_sum[8:3];
        prepared_column_high <= column_high_sum[8:3];
    end

    // ------------------------------------------------------------------
    // Stage B: core and halo pixels of the row
    // ------------------------------------------------------------------
    for (genvar x = 0; x < 9; x++) begin : g_bound
        assign column_low_ok[x]  = $signed(prepared_column_low) <= $signed(6'(x));
        assign column_high_ok[x] = $signed(6'(x - 1)) <= $signed(prepared_column_high);
    end

    for (genvar c = 0; c < 8; c++) begin : g_column
        assign core_next[c] = prepared_row_core & column_low_ok[c] & column_high_ok[c+1];
        assign halo_next[c] = prepared_row_halo & column_low_ok[c+1] & column_high_ok[c] & ~core_next[c];
    end

    always_ff @(posedge stage_clock) begin
        row_select <= 8'b1 << prepared_row;
        owner_code <= prepared_code;
        core       <= core_next;
        halo       <= halo_next;
    end

    // ------------------------------------------------------------------
    // Stage valid flags
    // ------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepared_valid <= 1'b0;
            valid          <= 1'b0;
        end else begin
            prepared_valid <= issue;
            valid          <= prepared_valid & prepared_inside;
        end
    end

endmodule
