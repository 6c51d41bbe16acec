// ------------------------------------------------------------------
// reset_xcheck_tb.sv : four-state check of control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------

    localparam real CLK_PERIOD_NS = 12.475;
    localparam real CLK_HIGH_NS   = 6.237;
    localparam real REG_PERIOD_NS = 50.0;
    localparam real REG_OFFSET_NS = 7.3;
    localparam real RESET_NS      = 200.0;
    localparam int  CHECK_CYCLES  = 800;
    localparam int  ACK_LIMIT     = 16;

    // ------------------------------------------------------------------
    // Ports and design
    // ------------------------------------------------------------------

    logic        clk         = 1'b0;
    logic        rst_n       = 1'bx;
    logic        reg_clk     = 1'b0;
    logic        reg_rst_n   = 1'bx;
    logic        cl_valid    = 1'bx;
    logic        cl_ready;
    logic        cl_last     = 1'bx;
    logic [63:0] cl_data     = 'x;
    logic        sd_valid    = 1'bx;
    logic        sd_ready;
    logic [63:0] sd_data     = 'x;
    logic        pc_valid;
    logic        pc_ready    = 1'bx;
    logic [63:0] pc_data;
    logic        rg_req      = 1'bx;
    logic        rg_write    = 1'bx;
    logic [15:0] rg_addr     = 'x;
    logic [31:0] rg_wdata    = 'x;
    logic        rg_ack;
    logic [31:0] rg_rdata;
    logic        scan_en     = 1'bx;
    logic        scan_en_reg = 1'bx;
    logic        scan_mode   = 1'bx;
    logic [7:0]  scan_in     = 'x;
    logic [7:0]  scan_out;

    cluster_splitter dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .cl_valid    (cl_valid),
        .cl_ready    (cl_ready),
        .cl_last     (cl_last),
        .cl_data     (cl_data),
        .sd_valid    (sd_valid),
        .sd_ready    (sd_ready),
        .sd_data     (sd_data),
        .pc_valid    (pc_valid),
        .pc_ready    (pc_ready),
        .pc_data     (pc_data),
        .rg_req      (rg_req),
        .rg_write    (rg_write),
        .rg_addr     (rg_addr),
        .rg_wdata    (rg_wdata),
        .rg_ack      (rg_ack),
        .rg_rdata    (rg_rdata),
        .scan_en     (scan_en),
        .scan_en_reg (scan_en_reg),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    initial begin
        forever begin
            #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
            #(CLK_HIGH_NS) clk = 1'b0;
        end
    end

    initial begin
        #(REG_OFFSET_NS);
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD_NS / 2.0);
            reg_clk = 1'b0;
            #(REG_PERIOD_NS / 2.0);
        end
    end

    // ------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------

    bit checking = 1'b0;
    int samples  = 0;

    task automatic report(input string message);
        samples++;
        if (samples <= 10)
            $display("XCHECK %0.3f ns: %s", $realtime, message);
    endtask

    // Icarus 13 gives $isunknown of a concatenation of nets as 1 even
    // when every bit is known, so the reduction is used instead
    function automatic bit unknown(input logic [7:0] value);
        return (^value) === 1'bx;
    endfunction

    // Sampled at the falling edges, away from every rising edge
    always @(negedge clk) begin
        if (checking && (unknown(cl_ready) || unknown(sd_ready) || unknown(pc_valid)))
            report($sformatf("cl_ready %b sd_ready %b pc_valid %b", cl_ready, sd_ready, pc_valid));
        if (checking && unknown(scan_out))
            report($sformatf("scan_out %b", scan_out));
    end

    always @(negedge reg_clk) begin
        if (checking && unknown(rg_ack))
            report($sformatf("rg_ack %b", rg_ack));
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        int          wait_cycles;
        logic [31:0] id_value;

        // Both resets at the minimum length, every other input unknown
        #1.0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        #(RESET_NS / 2.0);
        checking = 1'b1;
        #(RESET_NS / 2.0);

        // Transfer requests and test controls go idle at the release, and
        // every data input and pc_ready stay unknown
        cl_valid    = 1'b0;
        sd_valid    = 1'b0;
        rg_req      = 1'b0;
        scan_en     = 1'b0;
        scan_en_reg = 1'b0;
        scan_mode   = 1'b0;
        rst_n       = 1'b1;
        reg_rst_n   = 1'b1;

        repeat (CHECK_CYCLES) @(posedge clk);
        checking = 1'b0;

        // One ID read shows that the block came out of reset
        @(posedge reg_clk);
        rg_write <= 1'b0;
        rg_addr  <= 16'h000;
        rg_req   <= 1'b1;
        wait_cycles = 0;
        do begin
            @(posedge reg_clk);
            wait_cycles++;
        end while (rg_ack !== 1'b1 && wait_cycles < ACK_LIMIT);
        id_value = rg_rdata;
        rg_req <= 1'b0;
        if (rg_ack !== 1'b1)
            report("no acknowledge to a read of ID after the reset");
        else if (id_value[31:8] !== 24'h435350)
            report($sformatf("ID reads %08h after the reset", id_value));

        if (samples == 0)
            $display("XCHECK PASS: control outputs known from 100 ns into reset for %0d clk cycles after it",
                     CHECK_CYCLES);
        else
            $display("XCHECK FAIL: %0d unknown samples of control outputs", samples);
        $finish;
    end

endmodule
