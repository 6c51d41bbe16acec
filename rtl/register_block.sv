// ------------------------------------------------------------------
// register_block.sv : register port, handshake crossing, registers
// ------------------------------------------------------------------

module register_block #(
    parameter int SPLIT_ENGINES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,
    input  logic                     register_test_enable,
    input  logic                     reg_clk,
    input  logic                     reg_rst_n,

    // register port
    input  logic                     rg_req,
    input  logic                     rg_write,
    input  logic [15:0]              rg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]              rg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                     rg_ack,
    output logic [31:0]              rg_rdata,

    // settings
    output logic [3:0]               threshold,
    output logic [3:0]               charge_scale,
    output logic [3:0]               radius,
    output logic [SPLIT_ENGINES-1:0] engine_enable,

    // status
    input  logic [8:0]               window_count,
    input  logic [9:0]               seed_count,
    input  logic [2:0]               engine_busy,

    // counter increments
    input  logic                     cluster_increment,
    input  logic                     seed_increment,
    input  logic                     piece_increment,
    input  logic                     event_increment,
    input  logic                     output_valid,
    input  logic                     evicted_increment,
    input  logic [3:0]               overflow_add,
    input  logic                     mismatch_increment,
    input  logic                     discarded_cluster_increment,
    input  logic                     discarded_seed_increment
);

    localparam int COUNTERS = 9;

    // ------------------------------------------------------------------
    // Reset crossings
    // ------------------------------------------------------------------

    logic core_running;
    logic port_running;

    sync_2ff u_core_running (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .clear    (1'b0),
        .in_async (rst_n),
        .out_sync (core_running)
    );

    sync_2ff u_port_running (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (1'b0),
        .in_async (reg_rst_n),
        .out_sync (port_running)
    );

    // ------------------------------------------------------------------
    // Register clock side
    // ------------------------------------------------------------------

    logic        request_level;
    logic        request_answered;
    logic        acknowledge_seen;
    logic        request_start;
    logic        read_capture;
    logic        clk_request;
    logic        clk_read;
    logic        hold_write;
    logic [15:0] hold_address;
    logic [3:0]  hold_data;
    logic [31:0] read_hold;
    logic        core_acknowledge;

    sync_2ff u_acknowledge_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .clear    (~core_running),
        .in_async (core_acknowledge),
        .out_sync (acknowledge_seen)
    );

    assign request_start = rg_req & ~request_level & ~request_answered & ~rg_ack & ~acknowledge_seen & core_running;
    assign read_capture  = request_level & acknowledge_seen & ~rg_ack;

    clock_gate u_gate_request (
        .clk_in      (reg_clk),
        .enable      (request_start),
        .test_enable (register_test_enable),
        .clk_out     (clk_request)
    );

    clock_gate u_gate_read_data (
        .clk_in      (reg_clk),
        .enable      (read_capture),
        .test_enable (register_test_enable),
        .clk_out     (clk_read)
    );

    // Address and data are held from the request until the next one
    always_ff @(posedge clk_request) begin
        hold_write   <= rg_write;
        hold_address <= rg_addr;
        hold_data    <= rg_wdata[3:0];
    end

    always_ff @(posedge clk_read) begin
        rg_rdata <= read_hold;
    end

    // An acknowledged request stays answered until rg_req falls, through a
    // core reset too, so that a held rg_req never starts its access again
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_answered <= 1'b0;
        end else if (read_capture & core_running) begin
            request_answered <= 1'b1;
        end else if (~rg_req) begin
            request_answered <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_level <= 1'b0;
            rg_ack        <= 1'b0;
        end else if (!core_running) begin
            request_level <= 1'b0;
            rg_ack        <= 1'b0;
        end else begin
            if (request_start) begin
                request_level <= 1'b1;
            end else if (rg_ack & ~rg_req) begin
                request_level <= 1'b0;
            end
            if (read_capture) begin
                rg_ack <= 1'b1;
            end else if (~acknowledge_seen) begin
                rg_ack <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Core clock side
    // ------------------------------------------------------------------

    logic request_seen;
    logic access;
    logic write_access;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (~port_running),
        .in_async (request_level),
        .out_sync (request_seen)
    );

    // The whole access happens on one clk edge
    assign access       = request_seen & ~core_acknowledge & port_running;
    assign write_access = access & hold_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_acknowledge <= 1'b0;
        end else if (!port_running) begin
            core_acknowledge <= 1'b0;
        end else if (access) begin
            core_acknowledge <= 1'b1;
        end else if (~request_seen) begin
            core_acknowledge <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Core clocks
    // ------------------------------------------------------------------

    logic                     clk_unit;
    logic                     clk_events;
    logic                     events_enable;
    logic                     clk_settings;
    logic                     clk_read_hold;
    logic                     unit_enable;
    logic                     settings_enable;
    logic                     event_arriving;
    logic [COUNTERS-1:0]      counter_clear;
    logic [COUNTERS-1:0][3:0] counter_add;
    logic [COUNTERS-1:0]      counter_enable;

    clock_gate u_unit_gate (
        .clk_in      (clk),
        .enable      (unit_enable),
        .test_enable (test_enable),
        .clk_out     (clk_unit)
    );

    clock_gate u_gate_settings (
        .clk_in      (clk_unit),
        .enable      (settings_enable),
        .test_enable (test_enable),
        .clk_out     (clk_settings)
    );

    clock_gate u_gate_read_hold (
        .clk_in      (clk_unit),
        .enable      (access),
        .test_enable (test_enable),
        .clk_out     (clk_read_hold)
    );

    // ------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------

    logic select_control;
    logic select_threshold;
    logic select_scale;
    logic select_radius;

    assign select_control   = hold_address == 16'h004;
    assign select_threshold = hold_address == 16'h008;
    assign select_scale     = hold_address == 16'h00c;
    assign select_radius    = hold_address == 16'h010;

    assign settings_enable = ~rst_n | (write_access &
                             (select_control | select_threshold | select_scale | select_radius));

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter_select
        assign counter_clear[c] = write_access & (hold_address == 16'(16'h020 + 4 * c));
    end

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    always_ff @(posedge clk_settings or negedge rst_n) begin
        if (!rst_n) begin
            engine_enable <= '1;
            threshold     <= 4'd3;
            charge_scale  <= 4'd6;
            radius        <= 4'd2;
        end else begin
            if (select_control) begin
                engine_enable <= hold_data[SPLIT_ENGINES-1:0];
            end
            if (select_threshold) begin
                threshold <= hold_data[3:0];
            end
            if (select_scale) begin
                charge_scale <= hold_data[3:0];
            end
            if (select_radius) begin
                radius <= hold_data[3:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    // Events are registered on arrival, which keeps the counter adders off
    // the paths inside the units. Order follows the address map from 0x020.
    // The event register has a gate of its own on the root clock, because
    // piece and event words count on pc_ready, and the unit gate at the root
    // would leave that enable less than the output budget. The gate opens
    // whenever an output word is offered (output_valid), without pc_ready,
    // whose input budget leaves too little for a gate enable; the flags
    // themselves load the increments.
    logic [7:0] event_flags;
    logic [3:0] overflow_seen;

    clock_gate u_gate_events (
        .clk_in      (clk),
        .enable      (events_enable),
        .test_enable (test_enable),
        .clk_out     (clk_events)
    );

    assign events_enable = ~rst_n | event_arriving | (|event_flags) | (|overflow_seen);

    always_ff @(posedge clk_events or negedge rst_n) begin
        if (!rst_n) begin
            event_flags   <= 8'd0;
            overflow_seen <= 4'd0;
        end else begin
            event_flags   <= {discarded_seed_increment, discarded_cluster_increment, mismatch_increment,
                              evicted_increment, event_increment, piece_increment, seed_increment,
                              cluster_increment};
            overflow_seen <= overflow_add;
        end
    end

    assign event_arriving = cluster_increment | seed_increment | output_valid |
                            evicted_increment | (overflow_add != 4'd0) | mismatch_increment |
                            discarded_cluster_increment | discarded_seed_increment;

    assign counter_add[0] = {3'd0, event_flags[0]};
    assign counter_add[1] = {3'd0, event_flags[1]};
    assign counter_add[2] = {3'd0, event_flags[2]};
    assign counter_add[3] = {3'd0, event_flags[3]};
    assign counter_add[4] = {3'd0, event_flags[4]};
    assign counter_add[5] = overflow_seen;
    assign counter_add[6] = {3'd0, event_flags[5]};
    assign counter_add[7] = {3'd0, event_flags[6]};
    assign counter_add[8] = {3'd0, event_flags[7]};

    logic [COUNTERS-1:0][15:0] counter_value;

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
        logic clk_counter;

        assign counter_enable[c] = counter_clear[c] | (counter_add[c] != 4'd0);

        clock_gate u_gate_counter (
            .clk_in      (clk_unit),
            .enable      (counter_enable[c]),
            .test_enable (test_enable),
            .clk_out     (clk_counter)
        );

        logic [15:0] count;

        always_ff @(posedge clk_counter or negedge rst_n) begin
            if (!rst_n) begin
                count <= 16'd0;
            end else begin
                count <= (counter_clear[c] ? 16'd0 : count) + {12'd0, counter_add[c]};
            end
        end

        assign counter_value[c] = count;
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        case (hold_address)
            16'h000: read_value = {24'h435350, 4'd1, 4'(SPLIT_ENGINES)};
            16'h004: read_value = 32'(engine_enable);
            16'h008: read_value = {28'd0, threshold};
            16'h00c: read_value = {28'd0, charge_scale};
            16'h010: read_value = {28'd0, radius};
            16'h014: read_value = {9'd0, engine_busy, 1'b0, seed_count, window_count};
            default: begin
                for (int c = 0; c < COUNTERS; c++) begin
                    if (hold_address == 16'(16'h020 + 4 * c)) begin
                        read_value = {16'd0, counter_value[c]};
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk_read_hold) begin
        read_hold <= read_value;
    end

    // ------------------------------------------------------------------
    // Unit clock enable
    // ------------------------------------------------------------------

    // The gate is open in reset, so that a reset held low from power-up
    // still reaches every register on a clock edge
    assign unit_enable = ~rst_n | access | (|counter_enable);

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Piece and event words count only while a word is offered, inside the
    // event gate's enable
    output_counts_offered : assert property (@(posedge clk) disable iff (!rst_n)
        !(piece_increment || event_increment) || output_valid);

endmodule
