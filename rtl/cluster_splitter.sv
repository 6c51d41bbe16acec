// ------------------------------------------------------------------
// cluster_splitter.sv : seed-driven pixel cluster splitter top
// ------------------------------------------------------------------

module cluster_splitter #(
    parameter int SPLIT_ENGINES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    // cluster stream
    input  logic        cl_valid,
    output logic        cl_ready,
    input  logic        cl_last,
    input  logic [63:0] cl_data,

    // seed stream
    input  logic        sd_valid,
    output logic        sd_ready,
    input  logic [63:0] sd_data,

    // piece stream
    output logic        pc_valid,
    input  logic        pc_ready,
    output logic [63:0] pc_data,

    // register port
    input  logic        rg_req,
    input  logic        rg_write,
    input  logic [15:0] rg_addr,
    input  logic [31:0] rg_wdata,
    output logic        rg_ack,
    output logic [31:0] rg_rdata,

    // test
    input  logic        scan_en,
    input  logic        scan_en_reg,
    input  logic        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------
    // Resets and test
    // ------------------------------------------------------------------

    logic core_rst_n;
    logic port_rst_n;
    logic test_enable;
    logic register_test_enable;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (port_rst_n)
    );

    // Each clock domain has its own shift enable: scan_en for the clk
    // registers and gates, scan_en_reg for the reg_clk ones
    assign test_enable          = scan_en | scan_mode;
    assign register_test_enable = scan_en_reg | scan_mode;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------

    logic                           header_write_enable;
    logic [7:0]                     header_write_slot;
    logic [31:0]                    header_write_data;
    logic                           header_read_enable;
    logic [7:0]                     header_read_slot;
    logic [31:0]                    header_data;

    logic                           pixel_write_enable;
    logic [8:0]                     pixel_write_address;
    logic [3:0][31:0]               pixel_write_data;
    logic                           rows_read_enable;
    logic                           rows_read_possible;
    logic [8:0]                     rows_read_address;
    logic                           rows_valid;
    logic                           rows_odd;
    logic [1:0]                     rows_engine;
    logic [3:0][31:0]               rows_data;

    logic [8:0]                     header_pointer;
    logic [8:0]                     written_pointer;
    logic [11:0]                    written_module;
    logic [8:0]                     free_pointer;
    logic [8:0]                     window_count;

    logic                           seed_valid;
    logic [63:0]                    seed_data;
    logic                           seed_advance;
    logic                           seed_fill;
    logic [19:0]                    next_seed_key;
    logic [11:0]                    next_seed_module;
    logic                           seed_pop;
    logic                           seed_taking;
    logic                           seed_drop;
    logic [11:0]                    drop_module;
    logic [9:0]                     window_row_low;
    logic [9:0]                     window_column_low;
    logic                           places_later;
    logic                           places_module_inside;
    logic [5:0]                     places_module_count;
    logic [9:0]                     seed_count;

    logic [3:0]                     threshold;
    logic [3:0]                     charge_scale;
    logic [3:0]                     radius;
    logic [SPLIT_ENGINES-1:0]       engine_enable;
    logic [2:0]                     engine_busy;

    logic [SPLIT_ENGINES-1:0]       engine_idle;
    logic [SPLIT_ENGINES-1:0]       dispatch_valid;
    logic [2:0]                     dispatch_seed_count;
    logic [3:0][7:0]                dispatch_row;
    logic [3:0][7:0]                dispatch_column;
    logic [3:0][7:0]                dispatch_slope_row;
    logic [3:0][7:0]                dispatch_slope_column;
    logic [3:0][11:0]               dispatch_track_id;
    logic [3:0]                     dispatch_threshold;
    logic [3:0]                     dispatch_scale;
    logic [3:0]                     dispatch_radius;
    logic [63:0]                    dispatch_cluster_word;

    logic [SPLIT_ENGINES-1:0]       engine_valid;
    logic [SPLIT_ENGINES-1:0]       engine_ready;
    logic [SPLIT_ENGINES-1:0][63:0] engine_data;
    logic [SPLIT_ENGINES-1:0]       engine_last;

    logic                           order_push;
    logic                           order_push_possible;
    logic                           order_is_event;
    logic [8:0]                     order_payload;
    logic                           order_space;

    logic                           cluster_increment;
    logic                           seed_increment;
    logic                           piece_increment;
    logic                           event_increment;
    logic                           evicted_increment;
    logic [3:0]                     overflow_add;
    logic                           mismatch_increment;
    logic                           discarded_cluster_increment;
    logic                           discarded_seed_increment;

    // ------------------------------------------------------------------
    // Cluster ingest and buffers
    // ------------------------------------------------------------------

    cluster_ingest u_ingest (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (test_enable),
        .cl_valid            (cl_valid),
        .cl_ready            (cl_ready),
        .cl_last             (cl_last),
        .cl_data             (cl_data),
        .header_write_enable (header_write_enable),
        .header_write_slot   (header_write_slot),
        .header_write_data   (header_write_data),
        .pixel_write_enable  (pixel_write_enable),
        .pixel_write_address (pixel_write_address),
        .pixel_write_data    (pixel_write_data),
        .header_pointer      (header_pointer),
        .written_pointer     (written_pointer),
        .free_pointer        (free_pointer),
        .written_module      (written_module),
        .cluster_increment   (cluster_increment)
    );

    pixel_buffer u_pixel_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_enable   (test_enable),
        .write_enable  (pixel_write_enable),
        .write_address (pixel_write_address),
        .write_data    (pixel_write_data),
        .read_enable   (rows_read_enable),
        .read_possible (rows_read_possible),
        .read_address  (rows_read_address),
        .rows_data     (rows_data)
    );

    header_store u_header_store (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_enable     (test_enable),
        .write_enable    (header_write_enable),
        .write_slot      (header_write_slot),
        .write_data      (header_write_data),
        .read_enable     (header_read_enable),
        .read_slot       (header_read_slot),
        .header_data     (header_data)
    );

    assign window_count = header_pointer - free_pointer;

    // ------------------------------------------------------------------
    // Seed queue and matcher
    // ------------------------------------------------------------------

    seed_queue u_seed_queue (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_enable          (test_enable),
        .sd_valid             (sd_valid),
        .sd_ready             (sd_ready),
        .sd_data              (sd_data),
        .seed_valid           (seed_valid),
        .seed_data            (seed_data),
        .seed_advance         (seed_advance),
        .seed_fill            (seed_fill),
        .next_seed_key        (next_seed_key),
        .next_seed_module     (next_seed_module),
        .seed_pop             (seed_pop),
        .seed_taking          (seed_taking),
        .seed_drop            (seed_drop),
        .drop_module          (drop_module),
        .window_row_low       (window_row_low),
        .window_column_low    (window_column_low),
        .places_later         (places_later),
        .places_module_inside (places_module_inside),
        .places_module_count  (places_module_count),
        .seed_count           (seed_count),
        .seed_increment       (seed_increment)
    );

    seed_matcher #(
        .SPLIT_ENGINES (SPLIT_ENGINES)
    ) u_matcher (
        .clk                         (clk),
        .rst_n                       (core_rst_n),
        .test_enable                 (test_enable),
        .header_pointer              (header_pointer),
        .written_pointer             (written_pointer),
        .written_module              (written_module),
        .free_pointer                (free_pointer),
        .header_read_enable          (header_read_enable),
        .header_read_slot            (header_read_slot),
        .header_data                 (header_data),
        .rows_read_enable            (rows_read_enable),
        .rows_read_possible          (rows_read_possible),
        .rows_read_address           (rows_read_address),
        .rows_valid                  (rows_valid),
        .rows_odd                    (rows_odd),
        .rows_engine                 (rows_engine),
        .seed_valid                  (seed_valid),
        .seed_data                   (seed_data),
        .seed_advance                (seed_advance),
        .seed_fill                   (seed_fill),
        .next_seed_key               (next_seed_key),
        .next_seed_module            (next_seed_module),
        .seed_pop                    (seed_pop),
        .seed_taking                 (seed_taking),
        .seed_drop                   (seed_drop),
        .drop_module                 (drop_module),
        .window_row_low              (window_row_low),
        .window_column_low           (window_column_low),
        .places_later                (places_later),
        .places_module_inside        (places_module_inside),
        .places_module_count         (places_module_count),
        .threshold                   (threshold),
        .charge_scale                (charge_scale),
        .radius                      (radius),
        .engine_enable               (engine_enable),
        .engine_idle                 (engine_idle),
        .dispatch_valid              (dispatch_valid),
        .dispatch_seed_count         (dispatch_seed_count),
        .dispatch_row                (dispatch_row),
        .dispatch_column             (dispatch_column),
        .dispatch_slope_row          (dispatch_slope_row),
        .dispatch_slope_column       (dispatch_slope_column),
        .dispatch_track_id           (dispatch_track_id),
        .dispatch_threshold          (dispatch_threshold),
        .dispatch_scale              (dispatch_scale),
        .dispatch_radius             (dispatch_radius),
        .dispatch_cluster_word       (dispatch_cluster_word),
        .order_space                 (order_space),
        .order_push                  (order_push),
        .order_push_possible         (order_push_possible),
        .order_is_event              (order_is_event),
        .order_payload               (order_payload),
        .evicted_increment           (evicted_increment),
        .overflow_add                (overflow_add),
        .mismatch_increment          (mismatch_increment),
        .discarded_cluster_increment (discarded_cluster_increment),
        .discarded_seed_increment    (discarded_seed_increment)
    );

    // ------------------------------------------------------------------
    // Split engines
    // ------------------------------------------------------------------

    for (genvar i = 0; i < SPLIT_ENGINES; i++) begin : g_engine
        split_engine #(
            .ENGINE_INDEX (i)
        ) u_engine (
            .clk                   (clk),
            .rst_n                 (core_rst_n),
            .test_enable           (test_enable),
            .idle                  (engine_idle[i]),
            .dispatch_valid        (dispatch_valid[i]),
            .dispatch_seed_count   (dispatch_seed_count),
            .dispatch_row          (dispatch_row),
            .dispatch_column       (dispatch_column),
            .dispatch_slope_row    (dispatch_slope_row),
            .dispatch_slope_column (dispatch_slope_column),
            .dispatch_track_id     (dispatch_track_id),
            .dispatch_threshold    (dispatch_threshold),
            .dispatch_scale        (dispatch_scale),
            .dispatch_radius       (dispatch_radius),
            .dispatch_cluster_word (dispatch_cluster_word),
            .rows_valid            (rows_valid),
            .rows_odd              (rows_odd),
            .rows_engine           (rows_engine),
            .rows_data             (rows_data),
            .out_valid             (engine_valid[i]),
            .out_ready             (engine_ready[i]),
            .out_data              (engine_data[i]),
            .out_last              (engine_last[i])
        );
    end

    always_comb begin
        engine_busy                      = 3'd0;
        engine_busy[SPLIT_ENGINES-1:0]   = ~engine_idle;
    end

    // ------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------

    piece_output #(
        .SPLIT_ENGINES (SPLIT_ENGINES)
    ) u_output (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (test_enable),
        .order_push          (order_push),
        .order_push_possible (order_push_possible),
        .order_is_event      (order_is_event),
        .order_payload       (order_payload),
        .order_space         (order_space),
        .engine_valid        (engine_valid),
        .engine_ready        (engine_ready),
        .engine_data         (engine_data),
        .engine_last         (engine_last),
        .pc_valid            (pc_valid),
        .pc_ready            (pc_ready),
        .pc_data             (pc_data),
        .piece_increment     (piece_increment),
        .event_increment     (event_increment)
    );

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    register_block #(
        .SPLIT_ENGINES (SPLIT_ENGINES)
    ) u_registers (
        .clk                         (clk),
        .rst_n                       (core_rst_n),
        .test_enable                 (test_enable),
        .register_test_enable        (register_test_enable),
        .reg_clk                     (reg_clk),
        .reg_rst_n                   (port_rst_n),
        .rg_req                      (rg_req),
        .rg_write                    (rg_write),
        .rg_addr                     (rg_addr),
        .rg_wdata                    (rg_wdata),
        .rg_ack                      (rg_ack),
        .rg_rdata                    (rg_rdata),
        .threshold                   (threshold),
        .charge_scale                (charge_scale),
        .radius                      (radius),
        .engine_enable               (engine_enable),
        .window_count                (window_count),
        .seed_count                  (seed_count),
        .engine_busy                 (engine_busy),
        .cluster_increment           (cluster_increment),
        .seed_increment              (seed_increment),
        .piece_increment             (piece_increment),
        .event_increment             (event_increment),
        .output_valid                (pc_valid),
        .evicted_increment           (evicted_increment),
        .overflow_add                (overflow_add),
        .mismatch_increment          (mismatch_increment),
        .discarded_cluster_increment (discarded_cluster_increment),
        .discarded_seed_increment    (discarded_seed_increment)
    );

endmodule
