// ------------------------------------------------------------------
// cluster_ingest.sv : cluster stream staging and buffer writes
// ------------------------------------------------------------------

module cluster_ingest (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // cluster stream
    input  logic             cl_valid,
    output logic             cl_ready,
    input  logic             cl_last,
    input  logic [63:0]      cl_data,

    // header store write
    output logic             header_write_enable,
    output logic [7:0]       header_write_slot,
    output logic [31:0]      header_write_data,

    // pixel buffer write
    output logic             pixel_write_enable,
    output logic [8:0]       pixel_write_address,
    output logic [3:0][31:0] pixel_write_data,

    // slot pointers
    output logic [8:0]       header_pointer,
    output logic [8:0]       written_pointer,
    input  logic [8:0]       free_pointer,
    output logic [11:0]      written_module,

    output logic             cluster_increment
);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic clk_unit;
    logic clk_port;
    logic clk_input;
    logic clk_staging;
    logic unit_enable;
    logic port_enable;
    logic accept;
    logic pixel_word;

    clock_gate u_unit_gate (
        .clk_in      (clk),
        .enable      (unit_enable),
        .test_enable (test_enable),
        .clk_out     (clk_unit)
    );

    // The port's handshake registers sit behind gates of their own on the
    // root clock. A unit gate at the root opens a subtree's latency before its
    // registers, which the input budget cannot give an enable taken from cl_valid.
    clock_gate u_gate_port (
        .clk_in      (clk),
        .enable      (port_enable),
        .test_enable (test_enable),
        .clk_out     (clk_port)
    );

    clock_gate u_gate_input (
        .clk_in      (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .clk_out     (clk_input)
    );

    clock_gate u_gate_staging (
        .clk_in      (clk_unit),
        .enable      (pixel_word),
        .test_enable (test_enable),
        .clk_out     (clk_staging)
    );

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic        input_valid;
    logic        input_last;
    logic        input_header;
    logic [63:0] input_data;
    logic        expect_header;
    logic        hold_off;
    logic        ready_next;
    logic        header_only_accept;
    logic        next_is_header;
    logic [8:0]  reserved_slots;
    logic        slot_available;

    assign accept = cl_valid & cl_ready;

    always_ff @(posedge clk_input) begin
        input_data <= cl_data;
    end

    // A cluster without pixel words, markers aside, is followed by two idle
    // input cycles, so that its zero rows find the bank write ports free
    // after the previous window
    assign header_only_accept = accept & expect_header & cl_last & ~(&cl_data[63:52]);
    assign next_is_header     = accept ? cl_last : expect_header;
    assign reserved_slots     = header_pointer + {8'd0, input_valid & input_header} - free_pointer;
    assign slot_available     = (accept & expect_header) ? (reserved_slots < 9'd255) : (reserved_slots != 9'd256);
    assign ready_next         = ~header_only_accept & ~hold_off & (~next_is_header | slot_available);

    assign port_enable = ~rst_n | cl_valid | input_valid | hold_off | (ready_next != cl_ready);

    always_ff @(posedge clk_port or negedge rst_n) begin
        if (!rst_n) begin
            cl_ready      <= 1'b0;
            input_valid   <= 1'b0;
            input_last    <= 1'b0;
            input_header  <= 1'b0;
            expect_header <= 1'b1;
            hold_off      <= 1'b0;
        end else begin
            cl_ready    <= ready_next;
            input_valid <= accept;
            hold_off    <= header_only_accept;
            if (accept) begin
                input_last    <= cl_last;
                input_header  <= expect_header;
                expect_header <= cl_last;
            end
        end
    end

    // ------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------

    logic marker_cluster;
    logic marker_header;
    logic is_marker;
    logic header_word;
    logic cluster_done;
    logic window_done;
    logic empty_done;
    logic marker_done;

    assign header_word   = input_valid & input_header;
    assign marker_header = &input_data[63:52];
    assign is_marker     = input_header ? marker_header : marker_cluster;
    assign pixel_word    = input_valid & ~input_header & ~marker_cluster;
    assign cluster_done  = input_valid & input_last;
    assign window_done   = cluster_done & ~is_marker & ~input_header;
    assign empty_done    = cluster_done & ~is_marker & input_header;
    assign marker_done   = cluster_done & is_marker;

    assign cluster_increment = cluster_done & ~is_marker;

    // ------------------------------------------------------------------
    // Header write
    // ------------------------------------------------------------------

    assign header_write_enable = header_word;
    assign header_write_slot   = header_pointer[7:0];
    assign header_write_data   = {input_data[63:52], input_data[51:43], input_data[42:34], input_data[33:32]};

    // Module of the last header written, for the matcher's fetch of it
    always_ff @(posedge clk_unit) begin
        if (header_word) begin
            written_module <= input_data[63:52];
        end
    end

    // ------------------------------------------------------------------
    // Staging register
    // ------------------------------------------------------------------

    logic [7:0][7:0][3:0] staging;
    logic [7:0][7:0][3:0] staging_next;
    logic                 fresh;
    logic [5:0][2:0]      slot_row;
    logic [5:0][2:0]      slot_column;
    logic [5:0][3:0]      slot_charge;
    logic [5:0]           slot_used;
    logic [5:0][7:0]      row_select;
    logic [5:0][7:0][3:0] column_charge;
    logic [5:0][7:0]      column_select;

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
        assign slot_row[slot]    = input_data[10*slot+9 -: 3];
        assign slot_column[slot] = input_data[10*slot+6 -: 3];
        assign slot_charge[slot] = input_data[10*slot+3 -: 4];
    end

    // A slot that a later slot of the same word overwrites is dropped here,
    // so at most one slot reaches each pixel and the select is an AND-OR
    for (genvar slot = 0; slot < 6; slot++) begin : g_slot_use
        logic [5:0] overwritten;

        for (genvar later = 0; later < 6; later++) begin : g_later
            if (later > slot) begin : g_compare
                assign overwritten[later] = (slot_row[later] == slot_row[slot]) &
                                            (slot_column[later] == slot_column[slot]) &
                                            (slot_charge[later] != 4'd0);
            end else begin : g_earlier
                assign overwritten[later] = 1'b0;
            end
        end

        assign slot_used[slot] = (slot_charge[slot] != 4'd0) & ~(|overwritten);

        for (genvar index = 0; index < 8; index++) begin : g_decode
            assign row_select[slot][index]    = slot_used[slot] & (slot_row[slot] == 3'(index));
            assign column_select[slot][index] = slot_column[slot] == 3'(index);
            assign column_charge[slot][index] = column_select[slot][index] ? slot_charge[slot] : 4'd0;
        end
    end

    for (genvar row = 0; row < 8; row++) begin : g_row
        for (genvar column = 0; column < 8; column++) begin : g_column
            logic [5:0]      hit;
            logic [6:0][3:0] charge;

            assign charge[0] = 4'd0;

            for (genvar slot = 0; slot < 6; slot++) begin : g_merge
                assign hit[slot]      = row_select[slot][row] & column_select[slot][column];
                assign charge[slot+1] = charge[slot] | ({4{row_select[slot][row]}} & column_charge[slot][column]);
            end

            assign staging_next[row][column] = charge[6] | ({4{~(|hit) & ~fresh}} & staging[row][column]);
        end
    end

    always_ff @(posedge clk_staging) begin
        staging <= staging_next;
    end

    // ------------------------------------------------------------------
    // Cluster state
    // ------------------------------------------------------------------

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            marker_cluster <= 1'b0;
            fresh          <= 1'b1;
        end else begin
            if (header_word) begin
                marker_cluster <= marker_header;
                fresh          <= 1'b1;
            end else if (pixel_word) begin
                fresh          <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bank write sequence
    // ------------------------------------------------------------------

    // A window writes its even rows in the cycle after it completes and its
    // odd rows in the next. A header-only window waits one cycle more and
    // writes zeros. The written pointer counts slots whose even rows are
    // written, so that a read issued on it follows the write by one edge.
    // A marker steps it one cycle after completing, which keeps one step
    // per cycle in slot order.
    logic       marker_wait;
    logic       write_even;
    logic       write_odd;
    logic       zero_wait;
    logic       zero_even;
    logic       zero_odd;
    logic [7:0] write_slot;
    logic       written_step;
    logic       odd_phase;
    logic       zero_phase;

    assign written_step = write_even | zero_even | marker_wait;

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            marker_wait     <= 1'b0;
            write_even      <= 1'b0;
            write_odd       <= 1'b0;
            zero_wait       <= 1'b0;
            zero_even       <= 1'b0;
            zero_odd        <= 1'b0;
            write_slot      <= 8'd0;
            header_pointer  <= 9'd0;
            written_pointer <= 9'd0;
        end else begin
            marker_wait <= marker_done;
            write_even  <= window_done;
            write_odd   <= write_even;
            zero_wait   <= empty_done;
            zero_even   <= zero_wait;
            zero_odd    <= zero_even;
            if (window_done | zero_wait) begin
                write_slot <= written_pointer[7:0];
            end
            if (header_word) begin
                header_pointer <= header_pointer + 9'd1;
            end
            if (written_step) begin
                written_pointer <= written_pointer + 9'd1;
            end
        end
    end

    assign odd_phase           = write_odd | zero_odd;
    assign zero_phase          = zero_even | zero_odd;
    assign pixel_write_enable  = write_even | write_odd | zero_even | zero_odd;
    assign pixel_write_address = {write_slot, odd_phase};

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_data
        assign pixel_write_data[bank] = zero_phase ? 32'd0 :
                                        odd_phase  ? staging[2*bank+1] : staging[2*bank];
    end

    // ------------------------------------------------------------------
    // Unit clock enable
    // ------------------------------------------------------------------

    // The gate is open in reset, so that a reset held low from power-up
    // still reaches every register on a clock edge
    assign unit_enable = ~rst_n | input_valid | hold_off | marker_wait |
                         write_even | write_odd | zero_wait | zero_even | zero_odd;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    logic [3:0] bank_writes;
    logic [2:0] written_steps;

    assign bank_writes   = {write_even, write_odd, zero_even, zero_odd};
    assign written_steps = {write_even, zero_even, marker_wait};

    bank_write_once : assert property (@(posedge clk) disable iff (!rst_n)
        (bank_writes & (bank_writes - 4'd1)) == 4'd0);

    written_step_once : assert property (@(posedge clk) disable iff (!rst_n)
        (written_steps & (written_steps - 3'd1)) == 3'd0);

endmodule
