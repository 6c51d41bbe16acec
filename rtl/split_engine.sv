// ------------------------------------------------------------------
// split_engine.sv : window load, footprint split and piece sums
// ------------------------------------------------------------------

module split_engine #(
    parameter int ENGINE_INDEX = 0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,

    output logic              idle,
    input  logic              dispatch_valid,
    input  logic [2:0]        dispatch_seed_count,
    input  logic [3:0][7:0]   dispatch_row,
    input  logic [3:0][7:0]   dispatch_column,
    input  logic [3:0][7:0]   dispatch_slope_row,
    input  logic [3:0][7:0]   dispatch_slope_column,
    input  logic [3:0][11:0]  dispatch_track_id,
    input  logic [3:0]        dispatch_threshold,
    input  logic [3:0]        dispatch_scale,
    input  logic [3:0]        dispatch_radius,
    // Kind, piece count and reserved bits are rebuilt at the output
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]       dispatch_cluster_word,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic              rows_valid,
    input  logic              rows_odd,
    input  logic [1:0]        rows_engine,
    input  logic [3:0][31:0]  rows_data,

    output logic              out_valid,
    input  logic              out_ready,
    output logic [63:0]       out_data,
    output logic              out_last
);

    typedef enum logic [2:0] {
        STATE_IDLE     = 3'd0,
        STATE_LOAD     = 3'd1,
        STATE_UPDATE   = 3'd2,
        STATE_REASSIGN = 3'd3,
        STATE_HANDOFF  = 3'd4
    } state_t;

    logic                 unit_clock;
    logic                 seed_clock;
    logic                 charge_even_clock;
    logic                 charge_odd_clock;

    state_t               state;
    state_t               state_next;
    logic [3:0]           step;
    logic [2:0]           reassign_count;
    logic                 assign_active;
    logic [1:0]           assign_pair;
    logic                 back_busy;
    logic                 copy;
    logic                 issue;
    logic                 first_issue;

    logic [2:0]           seed_count;
    logic [3:0][7:0]      seed_row;
    logic [3:0][7:0]      seed_column;
    logic [3:0][7:0]      slope_row;
    logic [3:0][7:0]      slope_column;
    logic [3:0][11:0]     track_id;
    logic [3:0]           scale;
    logic [3:0]           radius;
    logic [4:0]           core_limit;
    logic [4:0]           halo_limit;
    logic                 core_claims;
    logic                 halo_claims;
    logic [32:0]          cluster_fields;
    logic [4:0]           core_limit_next;
    logic [4:0]           halo_limit_next;
    logic [3:0]           seed_enable;
    logic                 multiple_seeds;
    logic                 single_seed;
    logic [1:0]           last_seed;

    logic                 rows_here;
    logic                 load_even;
    logic                 load_odd;

    logic [7:0][7:0][3:0] charge;
    logic [7:0][7:0][3:0] residual;
    logic [7:0][7:0][2:0] owner;
    logic [7:0][7:0]      unowned;
    logic [3:0][7:0][3:0] charge_even;
    logic [3:0][7:0][3:0] charge_odd;

    logic                 update_valid;
    logic [7:0]           update_row_select;
    logic [2:0]           update_code;
    logic [7:0]           update_core;
    logic [7:0]           update_halo;
    logic [7:0][3:0]      update_residual;
    logic [7:0]           update_unowned;
    logic [7:0][3:0]      update_residual_next;
    logic [7:0]           update_claim;

    logic                 prepare;
    logic [1:0]           prepare_pair;
    logic [15:0]          leftover;
    logic [15:0]          reassign;
    logic [15:0][2:0]     reassign_code;

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------
    // Open during reset, so that every start state reaches the reset values
    clock_gate u_unit_gate (
        .clk_in      (clk),
        .enable      (~rst_n | dispatch_valid | (state != STATE_IDLE) | back_busy),
        .test_enable (test_enable),
        .clk_out     (unit_clock)
    );

    clock_gate u_gate_seed (
        .clk_in      (unit_clock),
        .enable      (dispatch_valid),
        .test_enable (test_enable),
        .clk_out     (seed_clock)
    );

    clock_gate u_gate_charge_even (
        .clk_in      (unit_clock),
        .enable      (load_even),
        .test_enable (test_enable),
        .clk_out     (charge_even_clock)
    );

    clock_gate u_gate_charge_odd (
        .clk_in      (unit_clock),
        .enable      (load_odd),
        .test_enable (test_enable),
        .clk_out     (charge_odd_clock)
    );

    // ------------------------------------------------------------------
    // Seed registers and settings
    // ------------------------------------------------------------------
    prefix_adder #(.WIDTH(5)) u_core_limit (
        .augend   ({1'b0, dispatch_scale}),
        .addend   ({1'b0, dispatch_threshold}),
        .carry_in (1'b0),
        .sum      (core_limit_next)
    );

    prefix_adder #(.WIDTH(5)) u_halo_limit (
        .augend   ({2'b00, dispatch_scale[3:1]}),
        .addend   ({1'b0, dispatch_threshold}),
        .carry_in (1'b0),
        .sum      (halo_limit_next)
    );

    always_ff @(posedge seed_clock) begin
        seed_count     <= dispatch_seed_count;
        seed_row       <= dispatch_row;
        seed_column    <= dispatch_column;
        slope_row      <= dispatch_slope_row;
        slope_column   <= dispatch_slope_column;
        track_id       <= dispatch_track_id;
        scale          <= dispatch_scale;
        radius         <= dispatch_radius;
        core_limit     <= core_limit_next;
        halo_limit     <= halo_limit_next;
        core_claims    <= (|dispatch_scale) & (|dispatch_threshold);
        halo_claims    <= (|dispatch_scale[3:1]) & (|dispatch_threshold);
        cluster_fields <= {dispatch_cluster_word[61:32], dispatch_cluster_word[28:26]};
    end

    assign seed_enable[0] = |seed_count;
    assign seed_enable[1] = seed_count[2] | seed_count[1];
    assign seed_enable[2] = seed_count[2] | (seed_count[1] & seed_count[0]);
    assign seed_enable[3] = seed_count[2];
    assign multiple_seeds = seed_enable[1];
    assign single_seed    = seed_enable[0] & ~seed_enable[1];
    assign last_seed      = seed_count[1:0] - 2'd1;

    // ------------------------------------------------------------------
    // Window load
    // ------------------------------------------------------------------
    assign rows_here = rows_valid & (rows_engine == 2'(ENGINE_INDEX)) & (state == STATE_LOAD);
    assign load_even = rows_here & ~rows_odd;
    assign load_odd  = rows_here & rows_odd;

    always_ff @(posedge charge_even_clock) begin
        for (int b = 0; b < 4; b++) begin
            charge_even[b] <= rows_data[b];
        end
    end

    always_ff @(posedge charge_odd_clock) begin
        for (int b = 0; b < 4; b++) begin
            charge_odd[b] <= rows_data[b];
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_charge
        assign charge[2*b]   = charge_even[b];
        assign charge[2*b+1] = charge_odd[b];
    end

    // ------------------------------------------------------------------
    // Footprint prediction, two cycles ahead of the update
    // ------------------------------------------------------------------
    // The first row is predicted while the odd rows load, because the
    // predictor reads only the seed registers
    assign first_issue = load_odd & multiple_seeds;
    assign issue       = first_issue | (state == STATE_UPDATE);

    footprint_predictor u_predictor (
        .clk          (unit_clock),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .issue        (issue),
        .seed         (step[3:2]),
        .step         (step[1:0]),
        .seed_row     (seed_row),
        .seed_column  (seed_column),
        .slope_row    (slope_row),
        .slope_column (slope_column),
        .valid        (update_valid),
        .row_select   (update_row_select),
        .owner_code   (update_code),
        .core         (update_core),
        .halo         (update_halo)
    );

    // ------------------------------------------------------------------
    // Residual update: read, subtract, saturate, compare, write back
    // ------------------------------------------------------------------
    // The next seed may update the same row in the next cycle, so this
    // loop must close in one cycle
    always_comb begin
        update_residual = '0;
        update_unowned  = '0;
        for (int r = 0; r < 8; r++) begin
            update_residual = update_residual | ({32{update_row_select[r]}} & residual[r]);
            update_unowned  = update_unowned  | ({8{update_row_select[r]}} & unowned[r]);
        end
    end

    residual_update u_residual_update (
        .residual      (update_residual),
        .unowned       (update_unowned),
        .core          (update_core),
        .halo          (update_halo),
        .scale         (scale),
        .core_limit    (core_limit),
        .halo_limit    (halo_limit),
        .core_claims   (core_claims),
        .halo_claims   (halo_claims),
        .residual_next (update_residual_next),
        .claim         (update_claim)
    );

    // ------------------------------------------------------------------
    // Leftover reassignment, two rows per cycle
    // ------------------------------------------------------------------
    assign prepare      = (state == STATE_REASSIGN) & (reassign_count != 3'd0) & (reassign_count != 3'd5);
    assign prepare_pair = reassign_count[1:0] - 2'd1;
    assign leftover     = {unowned[2*assign_pair+1], unowned[2*assign_pair]};

    leftover_assign u_leftover_assign (
        .clk          (unit_clock),
        .test_enable  (test_enable),
        .prepare      (prepare),
        .prepare_pair (prepare_pair),
        .seed_row     (seed_row),
        .seed_column  (seed_column),
        .seed_enable  (seed_enable),
        .radius       (radius),
        .leftover     (leftover),
        .reassign     (reassign),
        .owner_code   (reassign_code)
    );

    // ------------------------------------------------------------------
    // Residual register and owner map, one bank per row
    // ------------------------------------------------------------------
    for (genvar r = 0; r < 8; r++) begin : g_row
        localparam int BANK = r / 2;
        localparam int HALF = r % 2;

        logic            load_row;
        logic            update_hit;
        logic            reassign_hit;
        logic            residual_clock;
        logic            owner_clock;
        logic [7:0][3:0] residual_row;
        logic [7:0][2:0] owner_row;
        logic [7:0]      unowned_row;

        assign load_row     = (HALF == 0) ? load_even : load_odd;
        assign update_hit   = update_valid & update_row_select[r];
        assign reassign_hit = assign_active & (assign_pair == 2'(BANK));

        clock_gate u_gate_residual (
            .clk_in      (unit_clock),
            .enable      (load_row | update_hit),
            .test_enable (test_enable),
            .clk_out     (residual_clock)
        );

        clock_gate u_gate_owner (
            .clk_in      (unit_clock),
            .enable      (load_row | update_hit | reassign_hit),
            .test_enable (test_enable),
            .clk_out     (owner_clock)
        );

        always_ff @(posedge residual_clock) begin
            residual_row <= load_row ? rows_data[BANK] : update_residual_next;
        end

        for (genvar c = 0; c < 8; c++) begin : g_pixel
            logic nonempty;

            assign nonempty = |rows_data[BANK][4*c+3:4*c];

            always_ff @(posedge owner_clock) begin
                if (load_row) begin
                    owner_row[c]   <= {2'b00, single_seed & nonempty};
                    unowned_row[c] <= nonempty;
                end else if (update_hit) begin
                    owner_row[c]   <= update_claim[c] ? update_code : owner_row[c];
                    unowned_row[c] <= unowned_row[c] & ~update_claim[c];
                end else begin
                    owner_row[c]   <= reassign[8*HALF+c] ? reassign_code[8*HALF+c] : owner_row[c];
                end
            end
        end

        assign residual[r] = residual_row;
        assign owner[r]    = owner_row;
        assign unowned[r]  = unowned_row;
    end

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------
    assign copy = (state == STATE_HANDOFF) & ~back_busy;

    always_comb begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (dispatch_valid) begin
                    state_next = STATE_LOAD;
                end
            end
            STATE_LOAD: begin
                if (load_odd && multiple_seeds) begin
                    state_next = STATE_UPDATE;
                end else if (load_odd) begin
                    state_next = STATE_HANDOFF;
                end
            end
            STATE_UPDATE: begin
                if (step == {last_seed, 2'b11}) begin
                    state_next = STATE_REASSIGN;
                end
            end
            STATE_REASSIGN: begin
                if (reassign_count == 3'd5) begin
                    state_next = STATE_HANDOFF;
                end
            end
            STATE_HANDOFF: begin
                if (!back_busy && dispatch_valid) begin
                    state_next = STATE_LOAD;
                end else if (!back_busy) begin
                    state_next = STATE_IDLE;
                end
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    always_ff @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            idle           <= 1'b1;
            step           <= '0;
            reassign_count <= '0;
            assign_active  <= 1'b0;
            assign_pair    <= '0;
        end else begin
            state         <= state_next;
            // A handoff to a free piece stage copies in the next cycle, and the
            // copy still reads the old seed registers, so a dispatch may meet it
            idle          <= (state_next == STATE_IDLE) | ((state_next == STATE_HANDOFF) & ~back_busy);
            assign_active <= prepare;
            assign_pair   <= prepare_pair;

            if (issue) begin
                step <= step + 4'd1;
            end else begin
                step <= '0;
            end

            if (state == STATE_REASSIGN) begin
                reassign_count <= reassign_count + 3'd1;
            end else begin
                reassign_count <= '0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Piece sums and output
    // ------------------------------------------------------------------
    piece_sums u_piece_sums (
        .clk            (unit_clock),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .copy           (copy),
        .charge         (charge),
        .owner          (owner),
        .track_id       (track_id),
        .cluster_fields (cluster_fields),
        .busy           (back_busy),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_last       (out_last)
    );

endmodule
