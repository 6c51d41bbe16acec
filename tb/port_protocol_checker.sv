// ------------------------------------------------------------------
// port_protocol_checker.sv : stream and register port protocol checks
// ------------------------------------------------------------------

`timescale 1ns/1ps

module port_protocol_checker (
    input logic        armed,
    input logic        clk,
    input logic        rst_n,
    input logic        reg_clk,
    input logic        reg_rst_n,
    input logic        cl_ready,
    input logic        sd_ready,
    input logic        pc_valid,
    input logic        pc_ready,
    input logic [63:0] pc_data,
    input logic        rg_req,
    input logic        rg_write,
    input logic        rg_ack,
    input logic [31:0] rg_rdata
);

    // The register transfer limits are in reg_clk cycles
    localparam int ACK_LIMIT = 8;

    // The reg_clk side sees the core reset through two flops, and the
    // cleared handshake register needs one more edge
    localparam int CORE_RESET_EDGES = 4;

    // Synchronizer release after either reset, in reg_clk edges
    localparam int SETTLE_EDGES = 3;

    int violations = 0;

    task automatic report(input string message);
        violations++;
        if (violations <= 20)
            $display("BENCH FAIL %0.3f ns protocol: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------
    // Output stream
    // ------------------------------------------------------------------

    logic        output_waiting = 1'b0;
    logic [63:0] output_held    = '0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_waiting <= 1'b0;
        end else begin
            if (armed && output_waiting) begin
                if (!pc_valid)
                    report("pc_valid fell before pc_ready");
                else if (pc_data !== output_held)
                    report($sformatf("pc_data changed from %016h to %016h while waiting for pc_ready",
                                     output_held, pc_data));
            end
            output_waiting <= pc_valid && !pc_ready;
            output_held    <= pc_data;
        end
    end

    // ------------------------------------------------------------------
    // No transfer during core reset
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (armed && !rst_n && (cl_ready || sd_ready || pc_valid))
            report($sformatf("port active in core reset: cl_ready %b sd_ready %b pc_valid %b",
                             cl_ready, sd_ready, pc_valid));
    end

    // ------------------------------------------------------------------
    // Register handshake order
    // ------------------------------------------------------------------

    int core_reset_edges = 0;
    int settled_edges    = 0;

    // An access whose rg_ack has risen is complete, also when a core reset
    // follows while rg_req is held, so each rise needs a new rg_req edge
    logic request_unanswered = 1'b0;

    always @(posedge rg_req)
        request_unanswered = 1'b1;

    always @(posedge rg_ack) begin
        if (armed && !rg_req)
            report("rg_ack rose while rg_req was low");
        else if (armed && !request_unanswered)
            report("rg_ack rose again without a new request since the last acknowledge");
        request_unanswered = 1'b0;
    end

    always @(negedge rg_ack) begin
        if (armed && rg_req && rst_n && reg_rst_n && settled_edges > SETTLE_EDGES)
            report("rg_ack fell while rg_req was high");
    end

    // ------------------------------------------------------------------
    // Register acknowledge in reset and time limits
    // ------------------------------------------------------------------

    int          ack_wait     = 0;
    int          release_wait = 0;
    logic        read_held    = 1'b0;
    logic [31:0] read_data    = '0;

    always @(negedge reg_rst_n) begin
        #0.001;
        if (armed && rg_ack)
            report("rg_ack stayed high after reg_rst_n fell");
    end

    always @(posedge reg_clk) begin
        core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
        settled_edges    = (rst_n && reg_rst_n) ? settled_edges + 1 : 0;

        if (armed && !reg_rst_n && rg_ack)
            report("rg_ack high in register reset");
        if (armed && core_reset_edges >= CORE_RESET_EDGES && rg_ack)
            report($sformatf("rg_ack high %0d reg_clk edges into core reset", core_reset_edges));

        // acknowledge limits
        if (rg_req && !rg_ack && request_unanswered && settled_edges >= SETTLE_EDGES)
            ack_wait++;
        else
            ack_wait = 0;
        if (armed && ack_wait == ACK_LIMIT + 1)
            report($sformatf("rg_ack not raised within %0d reg_clk cycles of rg_req", ACK_LIMIT));

        if (!rg_req && rg_ack && settled_edges >= SETTLE_EDGES)
            release_wait++;
        else
            release_wait = 0;
        if (armed && release_wait == ACK_LIMIT + 1)
            report($sformatf("rg_ack not dropped within %0d reg_clk cycles of rg_req falling", ACK_LIMIT));

        // read data held while acknowledged
        if (armed && read_held && rg_ack && !rg_write && rst_n && reg_rst_n && rg_rdata !== read_data)
            report($sformatf("rg_rdata changed from %08h to %08h while rg_ack was high", read_data, rg_rdata));
        read_held = rg_ack && !rg_write && rst_n && reg_rst_n;
        read_data = rg_rdata;
    end

endmodule
