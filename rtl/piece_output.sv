// ------------------------------------------------------------------
// piece_output.sv : engine words in dispatch order to the output
// ------------------------------------------------------------------

module piece_output #(
    parameter int SPLIT_ENGINES = 2
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           test_enable,

    // order tokens from the matcher
    input  logic                           order_push,
    input  logic                           order_push_possible,
    input  logic                           order_is_event,
    input  logic [8:0]                     order_payload,
    output logic                           order_space,

    // engine words
    input  logic [SPLIT_ENGINES-1:0]       engine_valid,
    output logic [SPLIT_ENGINES-1:0]       engine_ready,
    input  logic [SPLIT_ENGINES-1:0][63:0] engine_data,
    input  logic [SPLIT_ENGINES-1:0]       engine_last,

    // piece stream
    output logic                           pc_valid,
    input  logic                           pc_ready,
    output logic [63:0]                    pc_data,

    output logic                           piece_increment,
    output logic                           event_increment
);

    localparam int DEPTH = 8;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic clk_unit;
    logic clk_main;
    logic clk_spare;
    logic unit_enable;
    logic main_enable;
    logic spare_enable;

    clock_gate u_unit_gate (
        .clk_in      (clk),
        .enable      (unit_enable),
        .test_enable (test_enable),
        .clk_out     (clk_unit)
    );

    clock_gate u_gate_main (
        .clk_in      (clk_unit),
        .enable      (main_enable),
        .test_enable (test_enable),
        .clk_out     (clk_main)
    );

    clock_gate u_gate_spare (
        .clk_in      (clk_unit),
        .enable      (spare_enable),
        .test_enable (test_enable),
        .clk_out     (clk_spare)
    );

    // ------------------------------------------------------------------
    // Order queue
    // ------------------------------------------------------------------

    // The oldest token sits in a head register, so that the readies towards
    // the engines come from flops through one gate level
    logic [DEPTH-1:0][9:0] order_entry;
    logic [2:0]            order_read;
    logic [2:0]            order_write;
    logic [3:0]            order_count;
    logic                  order_pop;
    logic                  head_load;
    logic                  queue_take;
    logic                  head_from_push;
    logic                  queue_push;
    logic [3:0]            count_next;
    logic                  head_valid_next;

    logic                  head_valid;
    logic [9:0]            head_entry;
    logic                  head_is_event;
    logic [8:0]            head_payload;
    logic [1:0]            head_engine;

    assign head_load       = ~head_valid | order_pop;
    assign queue_take      = head_load & (order_count != 4'd0);
    assign head_from_push  = head_load & (order_count == 4'd0) & order_push;
    assign queue_push      = order_push & ~head_from_push;
    assign count_next      = order_count + {3'd0, queue_push} - {3'd0, queue_take};
    assign head_valid_next = ~head_load | queue_take | head_from_push;

    always_ff @(posedge clk_unit) begin
        if (queue_push) begin
            order_entry[order_write] <= {order_is_event, order_payload};
        end
        if (queue_take) begin
            head_entry <= order_entry[order_read];
        end else if (head_from_push) begin
            head_entry <= {order_is_event, order_payload};
        end
    end

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            order_read  <= 3'd0;
            order_write <= 3'd0;
            order_count <= 4'd0;
            head_valid  <= 1'b0;
            order_space <= 1'b0;
        end else begin
            if (queue_push) begin
                order_write <= order_write + 3'd1;
            end
            if (queue_take) begin
                order_read <= order_read + 3'd1;
            end
            order_count <= count_next;
            head_valid  <= head_valid_next;
            order_space <= (count_next + {3'd0, head_valid_next}) < 4'(DEPTH);
        end
    end

    assign head_is_event = head_entry[9];
    assign head_payload  = head_entry[8:0];
    assign head_engine   = head_payload[1:0];

    // ------------------------------------------------------------------
    // Word selection
    // ------------------------------------------------------------------

    logic        spare_valid;
    logic [63:0] spare_data;
    logic        source_valid;
    logic [63:0] source_data;
    logic        source_last;
    logic        source_take;
    logic [63:0] event_word;

    assign event_word = {2'b11, 12'hfff, head_payload[7:0], head_payload[8], 41'd0};

    always_comb begin
        source_valid = head_valid & head_is_event;
        source_data  = event_word;
        source_last  = 1'b1;
        for (int e = 0; e < SPLIT_ENGINES; e++) begin
            if (head_valid && !head_is_event && head_engine == 2'(e)) begin
                source_valid = engine_valid[e];
                source_data  = engine_data[e];
                source_last  = engine_last[e];
            end
        end
    end

    // A spare register behind the output register keeps every ready
    // towards the engines registered
    assign source_take = source_valid & ~spare_valid;
    assign order_pop   = source_take & source_last;

    for (genvar e = 0; e < SPLIT_ENGINES; e++) begin : g_ready
        assign engine_ready[e] = head_valid & ~head_is_event & (head_engine == 2'(e)) & ~spare_valid;
    end

    // ------------------------------------------------------------------
    // Output and spare registers
    // ------------------------------------------------------------------

    logic output_free;

    // The spare's gate opens on every take while the output holds a word,
    // without pc_ready, whose input budget leaves too little for a gate
    // enable; the spare is read only once spare_valid is set, which
    // happens only when pc_ready was low.
    assign output_free  = ~pc_valid | pc_ready;
    assign main_enable  = output_free & (spare_valid | source_take);
    assign spare_enable = pc_valid & source_take;

    always_ff @(posedge clk_main) begin
        pc_data <= spare_valid ? spare_data : source_data;
    end

    always_ff @(posedge clk_spare) begin
        spare_data <= source_data;
    end

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            pc_valid    <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (output_free) begin
                pc_valid    <= spare_valid | source_take;
                spare_valid <= 1'b0;
            end else if (source_take) begin
                spare_valid <= 1'b1;
            end
        end
    end

    assign piece_increment = pc_valid & pc_ready & ~pc_data[63];
    assign event_increment = pc_valid & pc_ready & (pc_data[63:62] == 2'b11);

    // ------------------------------------------------------------------
    // Unit clock enable
    // ------------------------------------------------------------------

    // The gate is open in reset, so that a reset held low from power-up
    // still reaches every register on a clock edge
    assign unit_enable = ~rst_n | order_push_possible | head_valid | pc_valid | spare_valid | ~order_space;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    push_within_possible : assert property (@(posedge clk) disable iff (!rst_n)
        !order_push || order_push_possible);

    order_bound : assert property (@(posedge clk) disable iff (!rst_n)
        !order_push || order_space);

endmodule
