// ------------------------------------------------------------------
// seed_matcher.sv : join of windows and seeds, dispatch to engines
// ------------------------------------------------------------------

module seed_matcher #(
    parameter int SPLIT_ENGINES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,

    // buffer pointers
    input  logic [8:0]               header_pointer,
    input  logic [8:0]               written_pointer,
    output logic [8:0]               free_pointer,
    input  logic [11:0]              written_module,

    // header store read
    output logic                     header_read_enable,
    output logic [7:0]               header_read_slot,
    input  logic [31:0]              header_data,

    // pixel buffer read and row delivery
    output logic                     rows_read_enable,
    output logic                     rows_read_possible,
    output logic [8:0]               rows_read_address,
    output logic                     rows_valid,
    output logic                     rows_odd,
    output logic [1:0]               rows_engine,

    // seed look-ahead
    input  logic                     seed_valid,
    input  logic [63:0]              seed_data,
    input  logic                     seed_advance,
    input  logic                     seed_fill,
    input  logic [19:0]              next_seed_key,
    input  logic [11:0]              next_seed_module,
    output logic                     seed_pop,
    output logic                     seed_taking,
    output logic                     seed_drop,
    output logic [11:0]              drop_module,
    output logic [9:0]               window_row_low,
    output logic [9:0]               window_column_low,
    input  logic                     places_later,
    input  logic                     places_module_inside,
    input  logic [5:0]               places_module_count,

    // settings
    input  logic [3:0]               threshold,
    input  logic [3:0]               charge_scale,
    input  logic [3:0]               radius,
    input  logic [SPLIT_ENGINES-1:0] engine_enable,

    // engine dispatch
    input  logic [SPLIT_ENGINES-1:0] engine_idle,
    output logic [SPLIT_ENGINES-1:0] dispatch_valid,
    output logic [2:0]               dispatch_seed_count,
    output logic [3:0][7:0]          dispatch_row,
    output logic [3:0][7:0]          dispatch_column,
    output logic [3:0][7:0]          dispatch_slope_row,
    output logic [3:0][7:0]          dispatch_slope_column,
    output logic [3:0][11:0]         dispatch_track_id,
    output logic [3:0]               dispatch_threshold,
    output logic [3:0]               dispatch_scale,
    output logic [3:0]               dispatch_radius,
    output logic [63:0]              dispatch_cluster_word,

    // output order
    input  logic                     order_space,
    output logic                     order_push,
    output logic                     order_push_possible,
    output logic                     order_is_event,
    output logic [8:0]               order_payload,

    // counters
    output logic                     evicted_increment,
    output logic [3:0]               overflow_add,
    output logic                     mismatch_increment,
    output logic                     discarded_cluster_increment,
    output logic                     discarded_seed_increment
);

    localparam int ENTRIES = 16;

    typedef enum logic [2:0] {
        HEAD_IDLE,
        HEAD_READ,
        HEAD_LOAD,
        HEAD_START,
        HEAD_COLLECT,
        HEAD_MARKER
    } head_state_t;

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------

    // Crossing pixel inside the window widened by one pixel. The low bound is
    // the origin minus one, so 0x3FF stands for an origin of 0.
    function automatic logic inside_window(input logic [8:0] crossing, input logic [9:0] low);
        logic [9:0] distance;
        distance = {1'b0, crossing} - low;
        return distance <= 10'd9;
    endfunction

    function automatic logic [4:0] count_ones(input logic [ENTRIES-1:0] bits);
        logic [4:0] total;
        total = 5'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            total = total + {4'd0, bits[i]};
        end
        return total;
    endfunction

    // ------------------------------------------------------------------
    // Head window fields
    // ------------------------------------------------------------------

    logic [11:0] head_module;
    logic [8:0]  head_row;
    logic [8:0]  head_column;
    logic [1:0]  head_flags;
    logic        head_marker;
    logic [7:0]  head_event;
    logic [9:0]  row_low;
    logic [9:0]  column_low;

    assign head_module = header_data[31:20];
    assign head_row    = header_data[19:11];
    assign head_column = header_data[10:2];
    assign head_flags  = header_data[1:0];
    assign head_event  = header_data[18:11];
    assign row_low     = {1'b0, head_row} - 10'd1;
    assign column_low  = {1'b0, head_column} - 10'd1;

    // ------------------------------------------------------------------
    // Look-ahead seed fields
    // ------------------------------------------------------------------

    // The queue holds the column slope as sign and magnitude, with the
    // negative zero code standing for -128
    logic [11:0] seed_module;
    logic        seed_marker;
    logic        seed_below;
    logic        seed_equal;
    logic [7:0]  seed_slope_magnitude;
    logic [19:0] seed_key;
    logic        seed_inside;

    assign seed_module          = seed_data[63:52];
    assign seed_marker          = &seed_module;
    assign seed_slope_magnitude = {seed_data[19] & (seed_data[18:12] == 7'd0), seed_data[18:12]};
    assign seed_key             = {seed_slope_magnitude, seed_data[11:0]};
    assign seed_inside          = inside_window(seed_data[51:43], row_low) &
                                  inside_window(seed_data[39:31], column_low);

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    head_state_t                 head_state;
    logic [8:0]                  fetch_pointer;
    logic [8:0]                  head_pointer;
    logic                        head_even_issued;

    logic [4:0]                  entry_count;
    logic [3:0]                  oldest_slot;
    logic [ENTRIES-1:0]          match;
    logic [ENTRIES-1:0][3:0]     rank_order;
    logic                        retest_active;
    logic [1:0]                  retest_group;
    logic [1:0]                  retest_last;
    logic [11:0]                 candidate_module;

    logic                        marker_held;
    logic [7:0]                  marker_event;
    logic                        cluster_discard;
    logic                        seed_discard;
    logic                        mismatch_seen;

    logic                        dispatch_pending;
    logic                        dispatch_even_issued;
    logic                        dispatch_fire;
    logic [1:0]                  dispatch_engine;
    logic [SPLIT_ENGINES-1:0]    recent_engine;
    logic                        rows_even_stage;
    logic                        rows_odd_stage;

    logic [8:0]                  dispatch_pointer;
    logic [3:0][3:0]             dispatch_index;
    logic [2:0]                  dispatch_count;
    logic                        dispatch_overflow;
    logic [11:0]                 dispatch_module;
    logic [8:0]                  dispatch_origin_row;
    logic [8:0]                  dispatch_origin_column;
    logic [1:0]                  dispatch_flags;

    logic [ENTRIES-1:0][11:0]    entry_cross_row;
    logic [ENTRIES-1:0][11:0]    entry_cross_column;
    logic [ENTRIES-1:0][7:0]     entry_slope_row;
    logic [ENTRIES-1:0]          entry_slope_sign;
    logic [ENTRIES-1:0][7:0]     entry_slope_magnitude;
    logic [ENTRIES-1:0][11:0]    entry_track;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic               clk_unit;
    logic               clk_order;
    logic               clk_rank;
    logic               clk_dispatch;
    logic               rank_stage;
    logic               unit_enable;
    logic               load_seed;
    logic               rank_now;
    logic [ENTRIES-1:0] load_enable;

    clock_gate u_unit_gate (
        .clk_in      (clk),
        .enable      (unit_enable),
        .test_enable (test_enable),
        .clk_out     (clk_unit)
    );

    clock_gate u_gate_order (
        .clk_in      (clk_unit),
        .enable      (load_seed),
        .test_enable (test_enable),
        .clk_out     (clk_order)
    );

    clock_gate u_gate_rank (
        .clk_in      (clk_unit),
        .enable      (rank_now),
        .test_enable (test_enable),
        .clk_out     (clk_rank)
    );

    clock_gate u_gate_dispatch (
        .clk_in      (clk_unit),
        .enable      (rank_stage),
        .test_enable (test_enable),
        .clk_out     (clk_dispatch)
    );

    // ------------------------------------------------------------------
    // Candidate entries
    // ------------------------------------------------------------------

    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
        logic clk_entry;

        clock_gate u_gate_entry (
            .clk_in      (clk_unit),
            .enable      (load_enable[k]),
            .test_enable (test_enable),
            .clk_out     (clk_entry)
        );

        logic [11:0] cross_row;
        logic [11:0] cross_column;
        logic [7:0]  slope_row;
        logic        slope_sign;
        logic [7:0]  slope_magnitude;
        logic [11:0] track;

        always_ff @(posedge clk_entry) begin
            cross_row       <= seed_data[51:40];
            cross_column    <= seed_data[39:28];
            slope_row       <= seed_data[27:20];
            slope_sign      <= seed_data[19];
            slope_magnitude <= seed_slope_magnitude;
            track           <= seed_data[11:0];
        end

        assign entry_cross_row[k]       = cross_row;
        assign entry_cross_column[k]    = cross_column;
        assign entry_slope_row[k]       = slope_row;
        assign entry_slope_sign[k]      = slope_sign;
        assign entry_slope_magnitude[k] = slope_magnitude;
        assign entry_track[k]           = track;
    end

    // ------------------------------------------------------------------
    // Module compares, made a cycle ahead
    // ------------------------------------------------------------------

    // The pop of a seed depends on how the head seed's module and the held
    // entries' module compare with the window's. Made combinationally, those
    // compares put the header's wires and a 12-bit compare in front of the
    // pop, which selects the load of the queue's head register and the
    // matcher's entry gates in the same cycle. They are registers instead,
    // made a cycle ahead against the module that the window has in the next
    // cycle. The header macro drives its read data only after the falling
    // edge, so that module must come from a register. A fetch of the header
    // written last, as in an idle block, takes its module from the ingest's
    // copy (recent_module), and the window starts after HEAD_READ. Any other
    // fetch waits for the header register in HEAD_LOAD. The head seed's
    // compare is made both for the seed that moves up next and for the seed
    // at the head now, and the late head load only selects, as the held
    // entries' compare is selected by the load of a seed. The unit clock
    // runs whenever any of these inputs can change: in every state but
    // HEAD_IDLE, and at each head load (head_load_in_unit).
    logic        held_below;
    logic        held_equal;
    logic        fetch_recent;
    logic [11:0] recent_module;
    logic [11:0] window_module_next;

    always_ff @(posedge clk_unit) begin
        if (head_state == HEAD_IDLE) begin
            recent_module <= written_module;
        end
    end

    assign window_module_next = (head_state == HEAD_READ) ? recent_module : head_module;

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            seed_below  <= 1'b0;
            seed_equal  <= 1'b0;
            held_below  <= 1'b0;
            held_equal  <= 1'b0;
            head_marker <= 1'b0;
        end else begin
            seed_below  <= seed_advance ? (next_seed_module < window_module_next) :
                                          (seed_module < window_module_next);
            seed_equal  <= seed_advance ? (next_seed_module == window_module_next) :
                                          (seed_module == window_module_next);
            held_below  <= ~load_seed & (candidate_module < window_module_next);
            held_equal  <= load_seed | (candidate_module == window_module_next);
            head_marker <= &window_module_next;
        end
    end

    // ------------------------------------------------------------------
    // Head control
    // ------------------------------------------------------------------

    logic start;
    logic window_start;
    logic marker_start;
    logic discard_start;
    logic collecting;
    logic held_above;

    assign start         = (head_state == HEAD_START) & ~dispatch_pending;
    assign window_start  = start & ~head_marker & ~cluster_discard;
    assign marker_start  = start & head_marker;
    assign discard_start = start & ~head_marker & cluster_discard;
    assign collecting    = window_start | (head_state == HEAD_COLLECT);

    // Every entry holds a seed of one module
    assign held_above = ~held_below & ~held_equal;

    // ------------------------------------------------------------------
    // Collection of seeds for a window
    // ------------------------------------------------------------------

    logic               retire;
    logic [4:0]         count_effective;
    logic [ENTRIES-1:0] valid_effective;
    logic [ENTRIES-1:0] match_effective;
    logic               retest_waiting;
    logic               any_above;
    logic               full;
    logic               evidence;
    logic               places_evidence;
    logic [5:0]         module_held;
    logic               early_next;
    logic               early_rank;
    logic               collect_before;
    logic               take_marker;
    logic               drop_seed;
    logic               evict;
    logic [3:0]         load_slot;

    assign retire          = window_start & held_below;
    assign count_effective = retire ? 5'd0 : entry_count;

    for (genvar k = 0; k < ENTRIES; k++) begin : g_valid
        assign valid_effective[k] = count_effective > 5'(k);
    end

    assign match_effective  = (window_start & ~held_equal) ? '0 : match;
    assign retest_waiting   = window_start ? (held_equal & (entry_count != 5'd0)) : retest_active;
    assign any_above        = (count_effective != 5'd0) & held_above;
    assign full             = count_effective[4];

    // Every seed of the module counts as seen
    assign evidence = marker_held | any_above |
                      (seed_valid & ~seed_below & ~seed_equal) |
                      (full & seed_valid & ~seed_equal) |
                      early_rank;

    // The window also ranks once the read-ahead places hold a later module's
    // seed and none of the window's module that lies inside it. The remaining
    // seeds of the module then stay queued for its later windows. This is
    // taken only while the module's seeds all fit in the candidate window,
    // so that no eviction is skipped. The queue's summary describes the
    // places of the cycle before, module_held counts the entries and the
    // head seed of that cycle, and the flag is registered once more. Over
    // those two cycles every seed that reaches the head has been seen in the
    // places, and a seed of the module inside the window at the head then
    // was loaded. The queue compares the places with a copy of the module
    // and corners taken one cycle later still, so the flag is taken only
    // from the second cycle of HEAD_COLLECT on (collect_before), when the
    // cycles before lie in the same window. The matcher's unit clock runs
    // in every state but HEAD_IDLE, so collect_before is low in the first
    // cycle of HEAD_COLLECT.
    assign places_evidence = places_later & ~places_module_inside &
                             (module_held + places_module_count <= 6'(ENTRIES));
    assign early_next      = (head_state == HEAD_COLLECT) & collect_before & ~rank_now & places_evidence;

    assign rank_now    = collecting & evidence & ~retest_waiting;
    assign take_marker = collecting & seed_valid & seed_marker & ~marker_held;
    assign drop_seed   = collecting & ~evidence & seed_valid & seed_below;
    assign load_seed   = collecting & ~evidence & seed_valid & seed_equal;
    assign evict       = load_seed & full;

    assign load_slot   = full ? oldest_slot : count_effective[3:0];

    // The slot is decoded by compares, not by a shift: synthesis shares
    // shifters whose uses never meet, and a shifter shared with the queue's
    // head decode put the queue's drop count on these gate enables
    for (genvar k = 0; k < ENTRIES; k++) begin : g_load
        assign load_enable[k] = load_seed & (load_slot == 4'(k));
    end

    // ------------------------------------------------------------------
    // Momentum order
    // ------------------------------------------------------------------

    // rank_order lists the slots of the held entries, highest momentum
    // first. Entries leave only all together or as the oldest when a full
    // window takes a seed, so the slots fill in order and the oldest slot is
    // a counter. Along the list, the entries that rank ahead of a new seed
    // form a prefix, which gives its place without a count.
    //
    // The key compare is made one cycle early, on the seed that moves into
    // the look-ahead register next, against the entries as they will be.
    logic [7:0]                  next_magnitude;
    logic [19:0]                 next_key;
    logic                        next_ahead_of_seed;
    logic [ENTRIES-1:0]          next_ahead;
    logic [ENTRIES-1:0]          seed_ahead;
    logic                        clk_ahead;
    logic                        ahead_open;
    logic [ENTRIES-1:0]          held_valid;
    logic [ENTRIES-1:0]          oldest_found;
    logic [3:0]                  oldest_position;
    logic [ENTRIES-1:0]          list_ahead;
    logic [ENTRIES-2:0]          list_shift;
    logic [ENTRIES-2:0][3:0]     compact_order;
    logic [ENTRIES-2:0]          compact_ahead;
    logic [ENTRIES-1:0][3:0]     order_next;

    assign next_magnitude     = {next_seed_key[19] & (next_seed_key[18:12] == 7'd0), next_seed_key[18:12]};
    assign next_key           = {next_magnitude, next_seed_key[11:0]};
    assign next_ahead_of_seed = next_key < seed_key;

    for (genvar k = 0; k < ENTRIES; k++) begin : g_key
        assign next_ahead[k] = load_enable[k] ? next_ahead_of_seed :
                                                (next_key < {entry_slope_magnitude[k], entry_track[k]});
    end

    clock_gate u_gate_ahead (
        .clk_in      (clk_unit),
        .enable      (ahead_open),
        .test_enable (test_enable),
        .clk_out     (clk_ahead)
    );

    // The head loads on a pop, which is too late for a gate enable, so the
    // gate opens whenever a pop may come and the load is selected here
    assign ahead_open = seed_fill | (seed_taking & seed_valid);

    always_ff @(posedge clk_ahead) begin
        if (seed_advance) begin
            seed_ahead <= next_ahead;
        end
    end

    // The oldest entry leaves the list when a full window takes the seed
    for (genvar i = 0; i < ENTRIES; i++) begin : g_list
        assign held_valid[i]   = entry_count > 5'(i);
        assign oldest_found[i] = rank_order[i] == oldest_slot;
        assign list_ahead[i]   = held_valid[i] & ~retire & ~seed_ahead[rank_order[i]] &
                                 ~(entry_count[4] & oldest_found[i]);
    end

    always_comb begin
        oldest_position = 4'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            oldest_position = oldest_position | ({4{oldest_found[i]}} & 4'(i));
        end
    end

    for (genvar i = 0; i < ENTRIES - 1; i++) begin : g_shift
        assign list_shift[i]    = entry_count[4] & (4'(i) >= oldest_position);
        assign compact_order[i] = list_shift[i] ? rank_order[i+1] : rank_order[i];
        assign compact_ahead[i] = list_shift[i] ? list_ahead[i+1] : list_ahead[i];
    end

    // At most fifteen held entries can rank ahead of the new seed
    assign order_next[0]         = compact_ahead[0] ? compact_order[0] : load_slot;
    assign order_next[ENTRIES-1] = compact_ahead[ENTRIES-2] ? load_slot : compact_order[ENTRIES-2];

    for (genvar i = 1; i < ENTRIES - 1; i++) begin : g_order
        assign order_next[i] = compact_ahead[i]   ? compact_order[i] :
                               compact_ahead[i-1] ? load_slot : compact_order[i-1];
    end

    always_ff @(posedge clk_order) begin
        rank_order <= order_next;
    end

    // ------------------------------------------------------------------
    // Position test of held entries, four per cycle
    // ------------------------------------------------------------------

    logic [1:0] last_group;
    logic [3:0] group_inside;

    assign last_group = 2'((entry_count - 5'd1) >> 2);

    for (genvar t = 0; t < 4; t++) begin : g_tester
        logic [3:0]  index;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0] cross_row;
        logic [11:0] cross_column;
        /* verilator lint_on UNUSEDSIGNAL */

        assign index           = {retest_group, 2'(t)};
        assign cross_row       = entry_cross_row[index];
        assign cross_column    = entry_cross_column[index];
        assign group_inside[t] = inside_window(cross_row[11:3], row_low) &
                                 inside_window(cross_column[11:3], column_low);
    end

    logic [ENTRIES-1:0] match_next;

    always_comb begin
        for (int k = 0; k < ENTRIES; k++) begin
            if (load_enable[k]) begin
                match_next[k] = seed_inside;
            end else if (collecting && retest_active && retest_group == 2'(k/4)) begin
                match_next[k] = group_inside[k%4];
            end else begin
                match_next[k] = match_effective[k];
            end
        end
    end

    // ------------------------------------------------------------------
    // Cluster marker at the head
    // ------------------------------------------------------------------

    logic       marker_phase;
    logic       marker_pop;
    logic [7:0] event_distance;
    logic       pair_equal;
    logic       cluster_behind;
    logic       seed_behind;
    logic       event_push;
    logic       event_mismatch;

    assign marker_phase   = head_state == HEAD_MARKER;
    assign marker_pop     = marker_phase & ~marker_held & seed_valid;
    assign event_distance = marker_event - head_event;
    assign pair_equal     = event_distance == 8'd0;
    assign cluster_behind = ~pair_equal & (~event_distance[7] | (event_distance == 8'h80));
    assign seed_behind    = ~pair_equal & ~cluster_behind;
    assign event_push     = marker_phase & marker_held & ~seed_behind & order_space;
    assign event_mismatch = cluster_behind | mismatch_seen;

    // The queue drops the earlier-module seeds behind a dropped seed with it
    assign seed_taking = (head_state == HEAD_START) | (head_state == HEAD_COLLECT) | marker_phase;
    assign seed_pop    = take_marker | drop_seed | load_seed | marker_pop;
    assign seed_drop   = drop_seed;
    assign drop_module       = head_module;
    assign window_row_low    = row_low;
    assign window_column_low = column_low;

    // ------------------------------------------------------------------
    // Ranking of matches
    // ------------------------------------------------------------------

    // Ranking takes two cycles. The first orders the match bits by momentum.
    // The second gives each match the number of matches ahead of it, as a
    // thermometer code saturated at four (bit k set for more than k), built
    // from groups of four so that it is three merges deep.
    logic [ENTRIES-1:0]      sorted_match;
    logic [ENTRIES-1:0]      ranked_match;
    logic [ENTRIES-1:0][3:0] ahead_count;
    logic [2:0][3:0]         group_count;
    logic [3:0][3:0]         group_base;
    logic [3:0][ENTRIES-1:0] rank_select;
    logic [3:0][3:0]         rank_slot;
    logic [2:0]              rank_count;
    logic                    rank_overflow;
    logic [4:0]              match_total;

    function automatic logic [3:0] slot_at(input logic [ENTRIES-1:0] position, input logic [ENTRIES-1:0][3:0] order);
        logic [3:0] slot;
        slot = 4'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            slot = slot | ({4{position[i]}} & order[i]);
        end
        return slot;
    endfunction

    // Sum of two saturated thermometer counts
    function automatic logic [3:0] merge(input logic [3:0] a, input logic [3:0] b);
        logic [3:0] sum;
        sum[0] = a[0] | b[0];
        sum[1] = a[1] | b[1] | (a[0] & b[0]);
        sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
        sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        return sum;
    endfunction

    for (genvar i = 0; i < ENTRIES; i++) begin : g_sorted
        assign sorted_match[i] = valid_effective[i] & match_effective[rank_order[i]];
    end

    always_ff @(posedge clk_rank) begin
        ranked_match     <= sorted_match;
        dispatch_pointer <= head_pointer;
    end

    for (genvar g = 0; g < 4; g++) begin : g_group
        logic [3:0] first;
        logic [3:0] second;
        logic [3:0] pair;
        logic [3:0] triple;

        assign first  = {3'd0, ranked_match[4*g]};
        assign second = {3'd0, ranked_match[4*g+1]};
        assign pair   = merge(first, second);
        assign triple = merge(pair, {3'd0, ranked_match[4*g+2]});

        if (g < 3) begin : g_count
            assign group_count[g] = merge(pair, merge({3'd0, ranked_match[4*g+2]}, {3'd0, ranked_match[4*g+3]}));
        end

        assign ahead_count[4*g]   = group_base[g];
        assign ahead_count[4*g+1] = merge(group_base[g], first);
        assign ahead_count[4*g+2] = merge(group_base[g], pair);
        assign ahead_count[4*g+3] = merge(group_base[g], triple);
    end

    assign group_base[0] = 4'd0;
    assign group_base[1] = group_count[0];
    assign group_base[2] = merge(group_count[0], group_count[1]);
    assign group_base[3] = merge(group_base[2], group_count[2]);

    for (genvar p = 0; p < 4; p++) begin : g_rank
        for (genvar i = 0; i < ENTRIES; i++) begin : g_select
            if (p == 0) begin : g_first
                assign rank_select[p][i] = ranked_match[i] & ~ahead_count[i][0];
            end else begin : g_later
                assign rank_select[p][i] = ranked_match[i] & ahead_count[i][p-1] & ~ahead_count[i][p];
            end
        end

        assign rank_slot[p] = slot_at(rank_select[p], rank_order);
    end

    assign match_total   = count_ones(ranked_match);
    assign rank_overflow = match_total > 5'd4;
    assign rank_count    = rank_overflow ? 3'd4 : match_total[2:0];

    // ------------------------------------------------------------------
    // Engine choice
    // ------------------------------------------------------------------

    logic [SPLIT_ENGINES-1:0] engine_available;
    logic [SPLIT_ENGINES-1:0] engine_choice;
    logic [1:0]               engine_choice_index;
    logic                     dispatch_go;

    assign engine_available = engine_idle & engine_enable & ~recent_engine;

    always_comb begin
        engine_choice       = '0;
        engine_choice_index = 2'd0;
        for (int e = SPLIT_ENGINES - 1; e >= 0; e--) begin
            if (engine_available[e]) begin
                engine_choice       = '0;
                engine_choice[e]    = 1'b1;
                engine_choice_index = 2'(e);
            end
        end
    end

    // The even rows must have been requested at least one cycle ahead of
    // the dispatch, so that they reach the engine after dispatch_valid.
    assign dispatch_go = order_space & (|engine_available) & dispatch_pending & ~dispatch_fire &
                         dispatch_even_issued;

    // ------------------------------------------------------------------
    // Pixel buffer reads
    // ------------------------------------------------------------------

    logic       head_window;
    logic [8:0] target_pointer;
    logic [8:0] written_distance;
    logic       target_written;
    logic       read_even_head;
    logic       read_even_dispatch;

    assign head_window      = ((head_state == HEAD_START) | (head_state == HEAD_COLLECT)) &
                              ~head_marker & ~cluster_discard;
    assign target_pointer   = dispatch_pending ? dispatch_pointer : head_pointer;
    assign written_distance = written_pointer - target_pointer;
    assign target_written   = (written_distance != 9'd0) &
                              (~written_distance[8] | (written_distance[7:0] == 8'd0));

    assign read_even_dispatch = dispatch_pending & ~dispatch_even_issued & ~dispatch_fire & target_written;
    assign read_even_head     = ~dispatch_pending & head_window & ~head_even_issued & target_written;

    assign rows_read_enable  = dispatch_fire | read_even_dispatch | read_even_head;

    // Registers alone, for the pixel buffer's root gate
    assign rows_read_possible = dispatch_fire | (dispatch_pending & ~dispatch_even_issued) |
                                (~dispatch_pending & ~head_even_issued &
                                 ((head_state == HEAD_START) | (head_state == HEAD_COLLECT)));
    assign rows_read_address = {dispatch_pending ? dispatch_pointer[7:0] : head_pointer[7:0], dispatch_fire};

    // ------------------------------------------------------------------
    // Header fetch
    // ------------------------------------------------------------------

    logic fetch;
    logic free_step;

    assign fetch              = (head_state == HEAD_IDLE) & (header_pointer != fetch_pointer);
    assign header_read_enable = fetch;
    assign header_read_slot   = fetch_pointer[7:0];
    assign free_step          = dispatch_fire | event_push | discard_start;

    // ------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            head_state       <= HEAD_IDLE;
            fetch_recent     <= 1'b0;
            fetch_pointer    <= 9'd0;
            head_pointer     <= 9'd0;
            head_even_issued <= 1'b0;
            free_pointer     <= 9'd0;
        end else begin
            case (head_state)
                HEAD_IDLE: begin
                    if (fetch) begin
                        head_state <= HEAD_READ;
                    end
                end
                HEAD_READ: begin
                    if (fetch_recent) begin
                        head_state <= HEAD_START;
                    end else begin
                        head_state <= HEAD_LOAD;
                    end
                end
                HEAD_LOAD: begin
                    head_state <= HEAD_START;
                end
                HEAD_START: begin
                    if (marker_start) begin
                        head_state <= HEAD_MARKER;
                    end else if (discard_start | rank_now) begin
                        head_state <= HEAD_IDLE;
                    end else if (window_start) begin
                        head_state <= HEAD_COLLECT;
                    end
                end
                HEAD_COLLECT: begin
                    if (rank_now) begin
                        head_state <= HEAD_IDLE;
                    end
                end
                HEAD_MARKER: begin
                    if (event_push) begin
                        head_state <= HEAD_IDLE;
                    end
                end
                default: begin
                    head_state <= HEAD_IDLE;
                end
            endcase

            if (head_state == HEAD_IDLE) begin
                fetch_recent <= header_pointer == fetch_pointer + 9'd1;
            end

            if (fetch) begin
                fetch_pointer    <= fetch_pointer + 9'd1;
                head_pointer     <= fetch_pointer;
                head_even_issued <= 1'b0;
            end else if (read_even_head) begin
                head_even_issued <= 1'b1;
            end

            if (free_step) begin
                free_pointer <= free_pointer + 9'd1;
            end
        end
    end

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            entry_count      <= 5'd0;
            oldest_slot      <= 4'd0;
            match            <= '0;
            retest_active    <= 1'b0;
            retest_group     <= 2'd0;
            retest_last      <= 2'd0;
            candidate_module <= 12'd0;
            early_rank       <= 1'b0;
            collect_before   <= 1'b0;
            module_held      <= 6'd0;
        end else begin
            early_rank     <= early_next;
            collect_before <= head_state == HEAD_COLLECT;
            module_held <= 6'(count_effective) + 6'(seed_valid & seed_equal);
            if (marker_start) begin
                entry_count <= 5'd0;
                oldest_slot <= 4'd0;
            end else if (collecting) begin
                entry_count    <= count_effective + {4'd0, load_seed & ~full};
                oldest_slot    <= retire ? 4'd0 : oldest_slot + 4'(evict);
                match          <= match_next;
                if (window_start) begin
                    retest_active <= retest_waiting;
                    retest_group  <= 2'd0;
                    retest_last   <= last_group;
                end else begin
                    retest_active <= retest_active & (retest_group != retest_last);
                    retest_group  <= retest_group + 2'd1;
                end
            end
            if (load_seed) begin
                candidate_module <= head_module;
            end
        end
    end

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            marker_held     <= 1'b0;
            marker_event    <= 8'd0;
            cluster_discard <= 1'b0;
            seed_discard    <= 1'b0;
            mismatch_seen   <= 1'b0;
        end else begin
            if (take_marker | (marker_pop & seed_marker)) begin
                marker_held  <= 1'b1;
                marker_event <= seed_data[47:40];
                seed_discard <= 1'b0;
            end else if (marker_phase & marker_held & seed_behind) begin
                marker_held   <= 1'b0;
                seed_discard  <= 1'b1;
                mismatch_seen <= 1'b1;
            end else if (event_push) begin
                marker_held   <= ~pair_equal;
                mismatch_seen <= 1'b0;
            end

            if (marker_start) begin
                cluster_discard <= 1'b0;
            end else if (event_push & cluster_behind) begin
                cluster_discard <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Dispatch stage
    // ------------------------------------------------------------------

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_pending     <= 1'b0;
            dispatch_even_issued <= 1'b0;
            rank_stage           <= 1'b0;
            dispatch_fire        <= 1'b0;
            dispatch_engine      <= 2'd0;
            recent_engine        <= '0;
            rows_even_stage      <= 1'b0;
            rows_odd_stage       <= 1'b0;
            rows_engine          <= 2'd0;
        end else begin
            if (rank_now) begin
                dispatch_pending     <= 1'b1;
                dispatch_even_issued <= head_even_issued | read_even_head;
            end else if (dispatch_fire) begin
                dispatch_pending     <= 1'b0;
            end else if (read_even_dispatch) begin
                dispatch_even_issued <= 1'b1;
            end

            rank_stage      <= rank_now;
            dispatch_fire   <= dispatch_go;
            if (dispatch_go) begin
                dispatch_engine <= engine_choice_index;
            end
            recent_engine   <= dispatch_go ? engine_choice : '0;

            rows_even_stage <= dispatch_fire;
            rows_odd_stage  <= rows_even_stage;
            if (dispatch_fire) begin
                rows_engine <= dispatch_engine;
            end
        end
    end

    always_ff @(posedge clk_dispatch) begin
        dispatch_index         <= rank_slot;
        dispatch_count         <= rank_count;
        dispatch_overflow      <= rank_overflow;
        dispatch_module        <= head_module;
        dispatch_origin_row    <= head_row;
        dispatch_origin_column <= head_column;
        dispatch_flags         <= head_flags;
    end

    assign rows_valid = rows_even_stage | rows_odd_stage;
    assign rows_odd   = rows_odd_stage;

    // ------------------------------------------------------------------
    // Dispatch fields
    // ------------------------------------------------------------------

    for (genvar e = 0; e < SPLIT_ENGINES; e++) begin : g_dispatch_valid
        assign dispatch_valid[e] = dispatch_fire & (dispatch_engine == 2'(e));
    end

    for (genvar p = 0; p < 4; p++) begin : g_dispatch_seed
        logic [3:0]  index;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0] cross_row;
        logic [11:0] cross_column;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [7:0]  magnitude;

        assign index        = dispatch_index[p];
        assign cross_row    = entry_cross_row[index];
        assign cross_column = entry_cross_column[index];
        assign magnitude    = entry_slope_magnitude[index];

        // Relative crossing lies in -8 to 71, so five pixel bits suffice
        assign dispatch_row[p]          = {cross_row[7:3] - dispatch_origin_row[4:0], cross_row[2:0]};
        assign dispatch_column[p]       = {cross_column[7:3] - dispatch_origin_column[4:0], cross_column[2:0]};
        assign dispatch_slope_row[p]    = entry_slope_row[index];
        assign dispatch_slope_column[p] = entry_slope_sign[index] ? 8'(-magnitude) : magnitude;
        assign dispatch_track_id[p]     = entry_track[index];
    end

    assign dispatch_seed_count   = dispatch_count;
    assign dispatch_threshold    = threshold;
    assign dispatch_scale        = charge_scale;
    assign dispatch_radius       = radius;
    assign dispatch_cluster_word = {2'b10, dispatch_module, dispatch_origin_row, dispatch_origin_column,
                                    3'd0, dispatch_overflow, dispatch_flags, 26'd0};

    // ------------------------------------------------------------------
    // Output order and counters
    // ------------------------------------------------------------------

    assign order_push     = dispatch_fire | event_push;

    // Registers alone, for the output unit's root gate: the event compare
    // behind event_push is too long a path for a gate enable
    assign order_push_possible = dispatch_fire | (marker_phase & marker_held);
    assign order_is_event = ~dispatch_fire;
    assign order_payload  = dispatch_fire ? {7'd0, dispatch_engine} : {event_mismatch, head_event};

    assign evicted_increment           = evict;
    assign overflow_add                = (rank_stage & rank_overflow) ? 4'(match_total - 5'd4) : 4'd0;
    assign mismatch_increment          = marker_phase & marker_held & ~pair_equal &
                                         (seed_behind | order_space);
    assign discarded_cluster_increment = discard_start;
    assign discarded_seed_increment    = marker_pop & ~seed_marker & seed_discard;

    // ------------------------------------------------------------------
    // Unit clock enable
    // ------------------------------------------------------------------

    // The gate is open in reset, so that a reset held low from power-up
    // still reaches every register on a clock edge. Seeds leave the queue
    // only outside HEAD_IDLE, so a fill stands for every head load there
    // and keeps the queue's drop compare off this root enable.
    assign unit_enable = ~rst_n | fetch | seed_fill | (head_state != HEAD_IDLE) | rank_stage |
                         dispatch_pending | dispatch_fire | rows_even_stage | rows_odd_stage |
                         (|recent_engine);

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    head_load_in_unit : assert property (@(posedge clk) disable iff (!rst_n)
        !seed_advance || unit_enable);

    // The summary that early_next reads was made in the cycle just before,
    // under the same header, and an early rank acts only in the window that
    // set it
    summary_current : assert property (@(posedge clk) disable iff (!rst_n)
        !early_next || ($past(seed_taking) && $past(seed_taking, 2) &&
                        $past(head_module) == head_module && $past(head_module, 2) == head_module));

    // The compares made a cycle ahead equal those of the header register
    // wherever the matcher reads them
    head_compares_current : assert property (@(posedge clk) disable iff (!rst_n)
        !((head_state == HEAD_START) || (head_state == HEAD_COLLECT) || marker_phase) ||
        (head_marker == &head_module &&
         held_below == (candidate_module < head_module) && held_equal == (candidate_module == head_module)));

    // A fetch of the last header written starts the window from the
    // ingest's copy of its module
    recent_module_current : assert property (@(posedge clk) disable iff (!rst_n)
        !((head_state == HEAD_START) && $past(head_state == HEAD_READ)) || (recent_module == head_module));

    seed_compares_current : assert property (@(posedge clk) disable iff (!rst_n)
        !(seed_taking && seed_valid) ||
        (seed_below == (seed_module < head_module) && seed_equal == (seed_module == head_module)));

    early_rank_in_window : assert property (@(posedge clk) disable iff (!rst_n)
        !early_rank || ((head_state == HEAD_COLLECT) && $past(head_state == HEAD_COLLECT)));

    single_order_push : assert property (@(posedge clk) disable iff (!rst_n)
        !(dispatch_fire && event_push));

    logic [2:0] row_reads;

    assign row_reads = {dispatch_fire, read_even_dispatch, read_even_head};

    read_port_once : assert property (@(posedge clk) disable iff (!rst_n)
        (row_reads & (row_reads - 3'd1)) == 3'd0);

    dispatch_to_idle : assert property (@(posedge clk) disable iff (!rst_n)
        !dispatch_fire || (|(dispatch_valid & engine_idle)));

endmodule
