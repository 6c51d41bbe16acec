// ------------------------------------------------------------------
// piece_sums.sv : piece sums and output words of one cluster
// ------------------------------------------------------------------

module piece_sums (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 copy,
    input  logic [7:0][7:0][3:0] charge,
    input  logic [7:0][7:0][2:0] owner,
    input  logic [3:0][11:0]     track_id,
    input  logic [32:0]          cluster_fields,
    output logic                 busy,
    output logic                 out_valid,
    input  logic                 out_ready,
    output logic [63:0]          out_data,
    output logic                 out_last
);

    logic                 copy_clock;
    logic                 row_clock;
    logic                 output_clock;

    logic [3:0][63:0]     seed_pixel;
    logic [63:0]          remainder_pixel;
    logic [4:0]           present;
    logic [2:0]           present_count;

    logic [7:0][7:0][3:0] piece_charge;
    logic [7:0][7:0][2:0] piece_owner;
    logic [3:0][11:0]     piece_track;
    logic [32:0]          piece_cluster;
    logic [2:0]           piece_count;

    logic [4:0]           pending;
    logic [4:0]           pending_next;
    logic                 header_pending;
    logic [4:0]           select;
    logic [4:0]           select_next;
    logic [2:0]           select_code;
    logic                 advance;
    logic                 row_free;
    logic                 issue;
    logic                 load_output;

    logic [7:0][3:0]      pixel_count_next;
    logic [7:0][6:0]      charge_sum_next;
    logic [7:0][8:0]      column_moment_next;

    logic                 row_valid;
    logic [7:0][3:0]      row_pixel_count;
    logic [7:0][6:0]      row_charge_sum;
    logic [7:0][8:0]      row_column_moment;
    logic [4:0]           row_piece;
    logic                 row_last;

    logic [7:0][6:0]      pixel_operands;
    logic [7:0][9:0]      charge_operands;
    logic [11:0][11:0]    row_operands;
    logic [7:0][11:0]     column_operands;
    logic [6:0]           pixel_partial;
    logic [6:0]           pixel_carry;
    logic [9:0]           charge_partial;
    logic [9:0]           charge_carry;
    logic [11:0]          row_partial;
    logic [11:0]          row_carry;
    logic [11:0]          column_partial;
    logic [11:0]          column_carry;
    logic [6:0]           total_pixel_count;
    logic [9:0]           total_charge;
    logic [11:0]          total_row_sum;
    logic [11:0]          total_column_sum;
    logic [11:0]          piece_track_id;
    logic [63:0]          header_word;
    logic [63:0]          piece_word;

    clock_gate u_gate_copy (
        .clk_in      (clk),
        .enable      (copy),
        .test_enable (test_enable),
        .clk_out     (copy_clock)
    );

    clock_gate u_gate_row_sums (
        .clk_in      (clk),
        .enable      (issue),
        .test_enable (test_enable),
        .clk_out     (row_clock)
    );

    clock_gate u_gate_output (
        .clk_in      (clk),
        .enable      (load_output),
        .test_enable (test_enable),
        .clk_out     (output_clock)
    );

    // ------------------------------------------------------------------
    // Pieces present at the copy
    // ------------------------------------------------------------------
    for (genvar p = 0; p < 64; p++) begin : g_present
        logic [2:0] code;

        assign code               = owner[p/8][p%8];
        assign seed_pixel[0][p]   = (code == 3'd1);
        assign seed_pixel[1][p]   = (code == 3'd2);
        assign seed_pixel[2][p]   = (code == 3'd3);
        assign seed_pixel[3][p]   = (code == 3'd4);
        assign remainder_pixel[p] = (code == 3'd0) & (|charge[p/8][p%8]);
    end

    assign present = {|remainder_pixel, |seed_pixel[3], |seed_pixel[2], |seed_pixel[1], |seed_pixel[0]};

    counter_6_3 u_piece_counter (
        .bits  ({1'b0, present}),
        .count (present_count)
    );

    // ------------------------------------------------------------------
    // Copy of the cluster
    // ------------------------------------------------------------------
    always_ff @(posedge copy_clock) begin
        piece_charge  <= charge;
        piece_owner   <= owner;
        piece_track   <= track_id;
        piece_cluster <= cluster_fields;
        piece_count   <= present_count;
    end

    // ------------------------------------------------------------------
    // Piece issue, seeds in order and the remainder last
    // ------------------------------------------------------------------
    // The select register always holds the lowest pending piece, so the
    // encoder stays out of the row sums
    assign pending_next = copy ? present : (issue ? (pending & ~select) : pending);

    priority_encoder #(.WIDTH(5)) u_piece_select (
        .request (pending_next),
        .grant   (select_next)
    );

    assign advance     = ~out_valid | out_ready;
    assign row_free    = ~row_valid | (advance & ~header_pending);
    assign issue       = row_free & (|pending);
    assign load_output = advance & (header_pending | row_valid);

    // ------------------------------------------------------------------
    // Stage 1: sums of each row
    // ------------------------------------------------------------------
    for (genvar r = 0; r < 8; r++) begin : g_row
        logic [7:0][3:0] masked_charge;
        logic [7:0]      member;

        for (genvar c = 0; c < 8; c++) begin : g_pixel
            logic match;

            assign match            = (piece_owner[r][c] == select_code);
            assign member[c]        = match & (~select[4] | (|piece_charge[r][c]));
            assign masked_charge[c] = {4{match}} & piece_charge[r][c];
        end

        piece_row_sums u_row_sums (
            .charge        (masked_charge),
            .member        (member),
            .pixel_count   (pixel_count_next[r]),
            .charge_sum    (charge_sum_next[r]),
            .column_moment (column_moment_next[r])
        );
    end

    always_ff @(posedge row_clock) begin
        row_pixel_count   <= pixel_count_next;
        row_charge_sum    <= charge_sum_next;
        row_column_moment <= column_moment_next;
        row_piece         <= select;
        row_last          <= ~|(pending & ~select);
    end

    // ------------------------------------------------------------------
    // Stage 2: totals over the rows
    // ------------------------------------------------------------------
    for (genvar r = 0; r < 8; r++) begin : g_total_operand
        assign pixel_operands[r]  = {3'b000, row_pixel_count[r]};
        assign charge_operands[r] = {3'b000, row_charge_sum[r]};
        assign column_operands[r] = {3'b000, row_column_moment[r]};
    end

    // Row charge times row offset, one operand per set row bit
    assign row_operands[0]  = {5'd0, row_charge_sum[1]};
    assign row_operands[1]  = {4'd0, row_charge_sum[2], 1'b0};
    assign row_operands[2]  = {5'd0, row_charge_sum[3]};
    assign row_operands[3]  = {4'd0, row_charge_sum[3], 1'b0};
    assign row_operands[4]  = {3'd0, row_charge_sum[4], 2'b00};
    assign row_operands[5]  = {5'd0, row_charge_sum[5]};
    assign row_operands[6]  = {3'd0, row_charge_sum[5], 2'b00};
    assign row_operands[7]  = {4'd0, row_charge_sum[6], 1'b0};
    assign row_operands[8]  = {3'd0, row_charge_sum[6], 2'b00};
    assign row_operands[9]  = {5'd0, row_charge_sum[7]};
    assign row_operands[10] = {4'd0, row_charge_sum[7], 1'b0};
    assign row_operands[11] = {3'd0, row_charge_sum[7], 2'b00};

    carry_save_tree_8 #(.WIDTH(7)) u_pixel_tree (
        .operands (pixel_operands),
        .sum      (pixel_partial),
        .carry    (pixel_carry)
    );

    carry_save_tree_8 #(.WIDTH(10)) u_charge_tree (
        .operands (charge_operands),
        .sum      (charge_partial),
        .carry    (charge_carry)
    );

    carry_save_tree_12 #(.WIDTH(12)) u_row_tree (
        .operands (row_operands),
        .sum      (row_partial),
        .carry    (row_carry)
    );

    carry_save_tree_8 #(.WIDTH(12)) u_column_tree (
        .operands (column_operands),
        .sum      (column_partial),
        .carry    (column_carry)
    );

    prefix_adder #(.WIDTH(7)) u_pixel_adder (
        .augend   (pixel_partial),
        .addend   (pixel_carry),
        .carry_in (1'b0),
        .sum      (total_pixel_count)
    );

    prefix_adder #(.WIDTH(10)) u_charge_adder (
        .augend   (charge_partial),
        .addend   (charge_carry),
        .carry_in (1'b0),
        .sum      (total_charge)
    );

    prefix_adder #(.WIDTH(12)) u_row_adder (
        .augend   (row_partial),
        .addend   (row_carry),
        .carry_in (1'b0),
        .sum      (total_row_sum)
    );

    prefix_adder #(.WIDTH(12)) u_column_adder (
        .augend   (column_partial),
        .addend   (column_carry),
        .carry_in (1'b0),
        .sum      (total_column_sum)
    );

    // ------------------------------------------------------------------
    // Output words
    // ------------------------------------------------------------------
    assign piece_track_id = ({12{row_piece[0]}} & piece_track[0])
                          | ({12{row_piece[1]}} & piece_track[1])
                          | ({12{row_piece[2]}} & piece_track[2])
                          | ({12{row_piece[3]}} & piece_track[3]);

    assign header_word = {2'b10, piece_cluster[32:3], piece_count, piece_cluster[2:0], 26'd0};
    assign piece_word  = {1'b0, row_piece[4], piece_track_id, total_pixel_count, total_charge,
                          1'b0, total_row_sum, 1'b0, total_column_sum, 7'd0};

    always_ff @(posedge output_clock) begin
        out_data <= header_pending ? header_word : piece_word;
    end

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy           <= 1'b0;
            pending        <= '0;
            select         <= '0;
            select_code    <= '0;
            header_pending <= 1'b0;
            row_valid      <= 1'b0;
            out_valid      <= 1'b0;
            out_last       <= 1'b0;
        end else begin
            pending     <= pending_next;
            select      <= select_next;
            select_code <= {select_next[3], select_next[1] | select_next[2], select_next[0] | select_next[2]};

            if (copy) begin
                busy           <= 1'b1;
                header_pending <= 1'b1;
            end else begin
                if (out_valid & out_ready & out_last) begin
                    busy <= 1'b0;
                end
                if (advance) begin
                    header_pending <= 1'b0;
                end
            end

            if (row_free) begin
                row_valid <= issue;
            end

            if (advance) begin
                out_valid <= header_pending | row_valid;
            end

            if (load_output) begin
                out_last <= header_pending ? (piece_count == 3'd0) : row_last;
            end
        end
    end

endmodule
