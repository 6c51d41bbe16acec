// ------------------------------------------------------------------
// seed_queue.sv : 512-entry seed FIFO with look-ahead
// ------------------------------------------------------------------

module seed_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // seed stream
    input  logic        sd_valid,
    output logic        sd_ready,
    input  logic [63:0] sd_data,

    // look-ahead to the matcher
    output logic        seed_valid,
    output logic [63:0] seed_data,
    output logic        seed_advance,
    output logic        seed_fill,
    output logic [19:0] next_seed_key,
    output logic [11:0] next_seed_module,
    input  logic        seed_pop,
    input  logic        seed_taking,
    input  logic        seed_drop,
    input  logic [11:0] drop_module,
    input  logic [9:0]  window_row_low,
    input  logic [9:0]  window_column_low,
    output logic        places_later,
    output logic        places_module_inside,
    output logic [5:0]  places_module_count,

    output logic [9:0]  seed_count,
    output logic        seed_increment
);

    // Crossing pixel inside the window widened by one pixel, as the matcher
    // tests it
    function automatic logic inside_window(input logic [8:0] crossing, input logic [9:0] low);
        logic [9:0] distance;
        distance = {1'b0, crossing} - low;
        return distance <= 10'd9;
    endfunction

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic clk_unit;
    logic clk_port;
    logic clk_input;
    logic unit_enable;
    logic port_enable;
    logic accept;

    clock_gate u_unit_gate (
        .clk_in      (clk),
        .enable      (unit_enable),
        .test_enable (test_enable),
        .clk_out     (clk_unit)
    );

    // The port's handshake registers sit behind gates of their own on the
    // root clock. A unit gate at the root opens a subtree's latency before its
    // registers, which the input budget cannot give an enable taken from sd_valid.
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

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic        input_valid;
    logic [63:0] input_data;
    logic [9:0]  write_pointer;
    logic [9:0]  pop_pointer;
    logic [9:0]  occupancy;
    logic        ready_next;

    assign accept = sd_valid & sd_ready;

    always_ff @(posedge clk_input) begin
        input_data <= sd_data;
    end

    // Pops are seen one cycle late, which only delays a refill of a full queue
    assign seed_count = write_pointer - pop_pointer;
    assign occupancy  = seed_count + {9'd0, input_valid};
    assign ready_next = accept ? (occupancy < 10'd511) : (occupancy < 10'd512);

    assign port_enable = ~rst_n | sd_valid | input_valid | (ready_next != sd_ready);

    always_ff @(posedge clk_port or negedge rst_n) begin
        if (!rst_n) begin
            sd_ready      <= 1'b0;
            input_valid   <= 1'b0;
            write_pointer <= 10'd0;
        end else begin
            sd_ready    <= ready_next;
            input_valid <= accept;
            if (input_valid) begin
                write_pointer <= write_pointer + 10'd1;
            end
        end
    end

    assign seed_increment = input_valid & ~(&input_data[63:52]);

    // ------------------------------------------------------------------
    // Queue memory
    // ------------------------------------------------------------------

    logic        read_enable;
    logic [9:0]  read_pointer;
    logic [63:0] read_data;
    logic [7:0]  slope_code;
    logic [31:0] low_word;

    // The column slope is kept as sign and magnitude, with the negative zero
    // code standing for -128, so that the matcher's momentum compare needs
    // no negation on its look-ahead path
    assign slope_code = input_data[19] ? {1'b1, 7'(-input_data[18:12])} : input_data[19:12];
    assign low_word   = {input_data[31:20], slope_code, input_data[11:0]};

    sram_512x32 u_sram_low (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (input_valid),
        .write_address (write_pointer[8:0]),
        .write_data    (low_word),
        .read_enable   (read_enable),
        .read_address  (read_pointer[8:0]),
        .read_data     (read_data[31:0])
    );

    sram_512x32 u_sram_high (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (input_valid),
        .write_address (write_pointer[8:0]),
        .write_data    (input_data[63:32]),
        .read_enable   (read_enable),
        .read_address  (read_pointer[8:0]),
        .read_data     (read_data[63:32])
    );

    // ------------------------------------------------------------------
    // Look-ahead buffer
    // ------------------------------------------------------------------

    // Read data goes straight into one of 32 places, with no logic ahead of
    // the flop, and the oldest place moves into the look-ahead register. The
    // places fill while the matcher waits for a header, so that 16 seeds of
    // earlier modules, 16 of the window's module and the seed after them are
    // all out of the memory when it comes. When the matcher drops a seed, the
    // earlier-module seeds at the front of the places go with it but the
    // last of them, which moves up as usual, so that the head load never
    // waits for the module compares.
    localparam int PLACES     = 32;
    localparam int PLACE_BITS = $clog2(PLACES);

    logic [PLACE_BITS:0]     buffer_count;
    logic [PLACE_BITS-1:0]   buffer_head;
    logic [PLACE_BITS-1:0]   buffer_tail;
    logic                    read_arriving;
    logic [PLACES-1:0][63:0] buffer_data;
    logic [63:0]             buffer_first;
    logic [PLACES-1:0]       buffer_load;
    logic                    head_load;
    logic                    head_open;
    logic                    clk_head;
    logic [PLACES-1:0]       place_below;
    logic [PLACES-1:0]       age_below;
    logic [PLACE_BITS:0]     drop_places;
    logic                    drop_ready;
    logic                    drop_many;
    logic [PLACE_BITS-1:0]   head_drop;
    logic [PLACE_BITS-1:0]   head_step;
    logic [PLACES-1:0]       select_drop;
    logic [PLACES-1:0]       select_step;
    logic [PLACES-1:0]       select_next;
    logic [PLACE_BITS:0]     count_arrive;
    logic [PLACE_BITS:0]     count_drop;
    logic [PLACE_BITS:0]     count_step;
    logic [PLACE_BITS:0]     count_next;
    logic [9:0]              pop_drop;
    logic [9:0]              pop_step;
    logic [PLACES-1:0]       place_droppable;
    logic                    taking_before;
    logic [PLACE_BITS-1:0]   head_next;
    logic [PLACES-1:0]       head_select;
    logic [PLACES-1:0][PLACE_BITS-1:0] place_age;
    logic [PLACES-1:0]       place_valid;
    logic [PLACES-1:0]       place_equal;
    logic [PLACES-1:0]       place_above;
    logic [11:0]             summary_module;
    logic [9:0]              summary_row_low;
    logic [9:0]              summary_column_low;
    logic [PLACES-1:0]       place_inside;
    logic                    valid_next;
    logic [PLACES-1:0]       valid_stay;
    logic [PLACES-1:0]       valid_step;
    logic [PLACES-1:0]       valid_drop;
    logic [PLACES-1:0]       place_valid_next;
    logic [PLACES-1:0]       valid_from_pointers;

    assign read_enable = (read_pointer != write_pointer) &
                         (buffer_count + (PLACE_BITS+1)'(read_arriving) < (PLACE_BITS+1)'(PLACES));
    assign head_load   = seed_fill | (seed_pop & (buffer_count != '0));

    // The pop comes from the module compares of the matcher, a path too
    // long for a gate enable, so the head's gate opens whenever the matcher
    // may take the head seed, and the load itself is selected at the flop
    assign head_open   = seed_fill | (seed_taking & seed_valid);

    // Earlier-module seeds at the front of the places. The module compare is
    // registered, so a drop takes only places that held an earlier-module
    // seed a cycle before, under the same window, and never one that has
    // just arrived.
    for (genvar age = 0; age < PLACES; age++) begin : g_age
        logic [PLACE_BITS-1:0] place;

        assign place          = buffer_head + PLACE_BITS'(age);
        assign age_below[age] = place_droppable[place] & (buffer_count > (PLACE_BITS+1)'(age));
    end

    always_comb begin
        drop_places = '0;
        for (int age = PLACES - 1; age >= 0; age--) begin
            if (!age_below[age]) begin
                drop_places = (PLACE_BITS+1)'(age);
            end
        end
        if (&age_below) begin
            drop_places = (PLACE_BITS+1)'(PLACES);
        end
    end

    assign drop_ready = taking_before & age_below[0];
    assign drop_many  = seed_drop & drop_ready;

    // The drop and the pop come late from the matcher's compares. Each next
    // value is made from registers alone for a drop and for a single step,
    // and the late flags only select among them. The head after a drop is
    // decoded by compares, not by a shift, so that synthesis cannot share a
    // shifter with the matcher's slot decode and put the drop count on the
    // matcher's gate enables.
    assign head_drop    = buffer_head + drop_places[PLACE_BITS-1:0];
    assign head_step    = buffer_head + 1'b1;
    assign select_step  = {head_select[PLACES-2:0], head_select[PLACES-1]};
    assign count_arrive = buffer_count + (PLACE_BITS+1)'(read_arriving);
    assign count_drop   = count_arrive - drop_places;
    assign count_step   = count_arrive - 1'b1;
    assign pop_drop     = pop_pointer + 10'(drop_places);
    assign pop_step     = pop_pointer + 10'd1;

    for (genvar place = 0; place < PLACES; place++) begin : g_select
        assign select_drop[place] = head_drop == PLACE_BITS'(place);
    end

    // The places that hold a seed in the next cycle: those held now or
    // arriving, less the head on a step and the places younger than the
    // drop count on a drop. Registered, they keep the age compare off the
    // summary's count.
    for (genvar place = 0; place < PLACES; place++) begin : g_valid
        assign valid_stay[place] = {1'b0, place_age[place]} < count_arrive;
        assign valid_step[place] = valid_stay[place] & ~head_select[place];
        assign valid_drop[place] = valid_stay[place] & ({1'b0, place_age[place]} >= drop_places);
    end

    always_comb begin
        head_next        = buffer_head;
        select_next      = head_select;
        count_next       = count_arrive;
        place_valid_next = valid_stay;
        if (drop_many) begin
            head_next        = head_drop;
            select_next      = select_drop;
            count_next       = count_drop;
            place_valid_next = valid_drop;
        end else if (head_load) begin
            head_next        = head_step;
            select_next      = select_step;
            count_next       = count_step;
            place_valid_next = valid_step;
        end
    end

    // The fill of the next cycle is registered, so that the unit gate
    // enables of the queue and the matcher take it from a register
    assign valid_next = head_load | (seed_valid & ~seed_pop);

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= 10'd0;
            pop_pointer   <= 10'd0;
            read_arriving <= 1'b0;
            buffer_count  <= '0;
            buffer_head   <= '0;
            head_select   <= PLACES'(1);
            buffer_tail   <= '0;
            seed_valid    <= 1'b0;
            seed_fill     <= 1'b0;
            place_valid   <= '0;
        end else begin
            read_arriving <= read_enable;
            if (read_enable) begin
                read_pointer <= read_pointer + 10'd1;
            end
            if (read_arriving) begin
                buffer_tail <= buffer_tail + 1'b1;
            end
            buffer_head <= head_next;
            head_select <= select_next;
            if (drop_many) begin
                pop_pointer <= pop_drop;
            end else if (seed_pop) begin
                pop_pointer <= pop_step;
            end
            buffer_count <= count_next;
            seed_valid   <= valid_next;
            seed_fill    <= ~valid_next & (count_next != '0);
            place_valid  <= place_valid_next;
        end
    end

    for (genvar place = 0; place < PLACES; place++) begin : g_place
        logic        clk_place;
        logic [63:0] stored;

        assign buffer_load[place] = read_arriving & (buffer_tail == PLACE_BITS'(place));

        clock_gate u_gate_place (
            .clk_in      (clk_unit),
            .enable      (buffer_load[place]),
            .test_enable (test_enable),
            .clk_out     (clk_place)
        );

        always_ff @(posedge clk_place) begin
            stored <= read_data;
            place_load_on_arrival : assert (!rst_n || test_enable || read_arriving);
        end

        // Behind the port gates the read data holds its last value, where the
        // ungated macro drove it unknown after an unselected edge, so each
        // read must load the place at the tail in the next cycle, and no place
        // may load at any other time. A gated clock is high at a falling edge
        // of clk exactly when its registers loaded on the rising edge before,
        // and read_enable two falling edges back is the read that such a load
        // belongs to. The check inside the place's block follows whichever
        // clock the place is on.
        place_load_after_read : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
            !($past(read_enable, 2) && $past(buffer_tail) == PLACE_BITS'(place)) || clk_place);

        place_load_only_after_read : assert property (@(negedge clk) disable iff (!rst_n || test_enable)
            !clk_place || ($past(read_enable, 2) && $past(buffer_tail) == PLACE_BITS'(place)));

        assign buffer_data[place]  = stored;
        assign place_below[place]  = stored[63:52] < drop_module;
        assign place_equal[place]  = stored[63:52] == summary_module;
        assign place_above[place]  = stored[63:52] > summary_module;
        assign place_age[place]    = PLACE_BITS'(place) - buffer_head;
        assign place_inside[place] = inside_window(stored[51:43], summary_row_low) &
                                     inside_window(stored[39:31], summary_column_low);

        // For the check that the registered place flags are current
        assign valid_from_pointers[place] = {1'b0, place_age[place]} < buffer_count;
    end

    // ------------------------------------------------------------------
    // Window's module in the places
    // ------------------------------------------------------------------

    // Seeds are in module order within an event, so a seed of a later module
    // (or the marker) in the places puts every remaining seed of the
    // window's module in the places or ahead of them. The summary and the
    // drop flags are registered on the unit clock, which runs while the
    // matcher takes seeds, and describe the places of the cycle before only
    // when the matcher took seeds in that cycle. A drop acts on the flags
    // only then (taking_before). The summary compares the places with a
    // local copy of the window's module and corners, taken a cycle later, so
    // that the header's wires reach only the drop compare. The matcher reads
    // the summary only in the second and later cycles of HEAD_COLLECT, whose
    // two cycles before belong to the same header.
    logic [5:0] module_count;

    always_comb begin
        module_count = 6'd0;
        for (int place = 0; place < PLACES; place++) begin
            module_count = module_count + 6'(place_valid[place] & place_equal[place]);
        end
    end

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            place_droppable      <= '0;
            summary_module       <= 12'd0;
            summary_row_low      <= 10'd0;
            summary_column_low   <= 10'd0;
            places_later         <= 1'b0;
            places_module_inside <= 1'b0;
            places_module_count  <= 6'd0;
        end else begin
            place_droppable      <= place_valid & place_below;
            summary_module       <= drop_module;
            summary_row_low      <= window_row_low;
            summary_column_low   <= window_column_low;
            places_later         <= |(place_valid & place_above);
            places_module_inside <= |(place_valid & place_equal & place_inside);
            places_module_count  <= module_count;
        end
    end

    // The unit clock stops between windows, and the registers above then
    // keep the flags of the last cycle in which the matcher took seeds,
    // which may belong to another header. taking_before is high only when
    // the matcher took seeds in the cycle just before, which is when the
    // unit clock ran and the flags were made for the same header: the
    // matcher leaves a header only through HEAD_IDLE, HEAD_READ and
    // HEAD_LOAD, where it takes no seed. It is on the unit clock, which
    // runs while seed_taking or taking_before is high, so that it clears
    // in the cycle after the last one in which seeds were taken
    // (taking_before_current).
    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            taking_before <= 1'b0;
        end else begin
            taking_before <= seed_taking;
        end
    end

    clock_gate u_gate_head (
        .clk_in      (clk_unit),
        .enable      (head_open),
        .test_enable (test_enable),
        .clk_out     (clk_head)
    );

    // The head place is selected by a one-hot copy of its pointer, which
    // keeps a decoder off the path into the matcher's momentum compare
    always_comb begin
        buffer_first = '0;
        for (int place = 0; place < PLACES; place++) begin
            buffer_first = buffer_first | ({64{head_select[place]}} & buffer_data[place]);
        end
    end

    always_ff @(posedge clk_head) begin
        if (head_load) begin
            seed_data <= buffer_first;
        end
    end

    // Module, column slope and track of the seed that moves up next
    assign seed_advance     = head_load;
    assign next_seed_key    = buffer_first[19:0];
    assign next_seed_module = buffer_first[63:52];

    // ------------------------------------------------------------------
    // Unit clock enable
    // ------------------------------------------------------------------

    // The gate is open in reset, so that a reset held low from power-up
    // still reaches every register on a clock edge. Pops and head loads
    // happen only while the matcher may take the head seed, or as a fill.
    // taking_before keeps it open for the cycle after the matcher took
    // seeds, so that taking_before clears.
    assign unit_enable = ~rst_n | input_valid | read_enable | read_arriving | seed_fill | seed_taking |
                         taking_before;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    pop_when_valid : assert property (@(posedge clk) disable iff (!rst_n)
        !seed_pop || seed_valid);

    pop_while_taking : assert property (@(posedge clk) disable iff (!rst_n)
        !seed_pop || seed_taking);

    drop_with_pop : assert property (@(posedge clk) disable iff (!rst_n)
        !seed_drop || seed_pop);

    head_select_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
        head_select == PLACES'(1) << buffer_head);

    // The registered fill and place flags equal those of the pointers
    fill_registered : assert property (@(posedge clk) disable iff (!rst_n)
        seed_fill == (~seed_valid & (buffer_count != '0)));

    places_registered : assert property (@(posedge clk) disable iff (!rst_n)
        place_valid == valid_from_pointers);

    // Flags that a drop or the summary acts on were made in the cycle just
    // before, for the same header's module and window
    drop_flags_current : assert property (@(posedge clk) disable iff (!rst_n)
        !drop_many || ($past(seed_taking) && $past(drop_module) == drop_module));

    // taking_before is seed_taking of the cycle before, as on a free clock
    taking_before_current : assert property (@(posedge clk) disable iff (!rst_n)
        taking_before == $past(seed_taking));

    queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
        occupancy <= 10'd512);

endmodule
