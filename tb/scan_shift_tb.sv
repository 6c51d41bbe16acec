// ------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    localparam int CHAINS      = 8;
    localparam int WALKING     = 128;
    localparam int RANDOM_BITS = 256;
    localparam int SNAPSHOTS   = 32;
    localparam int MIN_OVERLAP = 128;

    // chain_length(), REGISTER_COUNT, LONGEST_CHAIN and chain_state
    `include "scan_shift_chains.svh"

    localparam int CYCLES = LONGEST_CHAIN + WALKING + RANDOM_BITS;

    // ==============================================================
    // Design
    // ==============================================================

    logic        clk          = 1'b0;
    logic        reg_clk      = 1'b0;
    logic        shift_enable = 1'b1;
    logic [7:0]  scan_in      = 8'd0;
    wire  [7:0]  scan_out;
    wire         cl_ready;
    wire         sd_ready;
    wire         pc_valid;
    wire  [63:0] pc_data;
    wire         rg_ack;
    wire  [31:0] rg_rdata;

    // Shift mode: scan_mode and both shift enables high, resets released,
    // no traffic. scan_en shifts the clk chains and scan_en_reg the reg_clk
    // chain, and a tester switches the two together.
    cluster_splitter dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .reg_clk     (reg_clk),
        .reg_rst_n   (1'b1),
        .cl_valid    (1'b0),
        .cl_ready    (cl_ready),
        .cl_last     (1'b0),
        .cl_data     (64'd0),
        .sd_valid    (1'b0),
        .sd_ready    (sd_ready),
        .sd_data     (64'd0),
        .pc_valid    (pc_valid),
        .pc_ready    (1'b1),
        .pc_data     (pc_data),
        .rg_req      (1'b0),
        .rg_write    (1'b0),
        .rg_addr     (16'd0),
        .rg_wdata    (32'd0),
        .rg_ack      (rg_ack),
        .rg_rdata    (rg_rdata),
        .scan_en     (shift_enable),
        .scan_en_reg (shift_enable),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ==============================================================
    // Patterns
    // ==============================================================

    logic stream   [0:CHAINS*CYCLES-1];
    logic observed [0:CHAINS*CYCLES-1];
    int   offset   [0:CHAINS-1];
    int   content_errors [0:CHAINS-1];
    int   content_first  [0:CHAINS-1];

    // A single one walks through eight groups of eight bits, then a single
    // zero does, and pseudo-random bits from a seed that differs by chain
    // follow
    initial begin : patterns
        logic [31:0] state;
        int          group;
        int          slot;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
            for (int t = 0; t < CYCLES; t++) begin
                group = (t % 64) / 8;
                slot  = t % 8;
                if (t < 64) begin
                    stream[chain*CYCLES + t] = (slot == group);
                end else if (t < WALKING) begin
                    stream[chain*CYCLES + t] = (slot != group);
                end else begin
                    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                    stream[chain*CYCLES + t] = state[0];
                end
            end
            offset[chain]         = (chain == 0) ? 0 : offset[chain-1] + chain_length(chain-1);
            content_errors[chain] = 0;
            content_first[chain]  = 0;
        end
    end

    // ==============================================================
    // Content
    // ==============================================================

    // Before edge t (counted from 0) the register at position p (counted
    // from 1 at scan_in) holds the bit applied at edge t - p
    task automatic check_content(input int chain, input int t);
        int index;
        for (int position = 1; position <= chain_length(chain); position++) begin
            index = offset[chain] + position - 1;
            if (chain_state[index] !== stream[chain*CYCLES + t - position]) begin
                if (content_errors[chain] == 0) begin
                    content_first[chain] = position;
                end
                content_errors[chain]++;
            end
        end
    endtask

    // ==============================================================
    // Shift
    // ==============================================================

    // reg_clk runs 20 ns behind clk, so that a chain that mixed the two
    // clocks would lose a bit at each step from clk to reg_clk
    task automatic shift(input int first, input int last, input bit register_clock);
        for (int t = 0; t < CYCLES; t++) begin
            for (int chain = first; chain <= last; chain++) begin
                scan_in[chain] = stream[chain*CYCLES + t];
            end
            #20;
            for (int chain = first; chain <= last; chain++) begin
                observed[chain*CYCLES + t] = scan_out[chain];
                if (t >= CYCLES - SNAPSHOTS) begin
                    check_content(chain, t);
                end
            end
            #5;
            if (register_clock) begin
                reg_clk = 1'b1;
            end else begin
                clk = 1'b1;
            end
            #25;
            if (register_clock) begin
                reg_clk = 1'b0;
            end else begin
                clk = 1'b0;
            end
        end
    endtask

    bit core_done     = 1'b0;
    bit register_done = 1'b0;

    initial begin : core_chains
        #1;
        shift(0, CHAINS - 2, 1'b0);
        core_done = 1'b1;
    end

    initial begin : register_chain
        #21;
        shift(CHAINS - 1, CHAINS - 1, 1'b1);
        register_done = 1'b1;
    end

    // ==============================================================
    // Verdict
    // ==============================================================

    // Length seen is the smallest delay from scan_in to scan_out that
    // explains every sample after it
    function automatic int length_seen(input int chain);
        bit consistent;
        for (int delay = 1; delay <= CYCLES - MIN_OVERLAP; delay++) begin
            consistent = 1'b1;
            for (int t = delay; t < CYCLES && consistent; t++) begin
                consistent = (observed[chain*CYCLES + t] === stream[chain*CYCLES + t - delay]);
            end
            if (consistent) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin : verdict
        int failed;
        int length;
        int seen;
        int errors;
        int first;

        wait (core_done && register_done);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = chain_length(chain);
            seen   = length_seen(chain);
            errors = 0;
            first  = -1;
            for (int t = length; t < CYCLES; t++) begin
                if (observed[chain*CYCLES + t] !== stream[chain*CYCLES + t - length]) begin
                    if (errors == 0) begin
                        first = t;
                    end
                    errors++;
                end
            end
            if (length == 0 || seen != length || errors != 0 || content_errors[chain] != 0) begin
                failed++;
            end
            $display("SIM chain %0d registers %0d seen %0d bits %0d errors %0d first_bit %0d content_errors %0d first_position %0d",
                     chain, length, seen, CYCLES - length, errors, first,
                     content_errors[chain], content_first[chain]);
        end
        if (failed == 0) begin
            $display("SIM PASS");
        end else begin
            $display("SIM FAIL %0d chains", failed);
        end
        $finish;
    end

endmodule
