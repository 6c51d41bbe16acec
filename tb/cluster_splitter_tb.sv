// ------------------------------------------------------------------
// cluster_splitter_tb.sv : self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module cluster_splitter_tb;

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------

    localparam int  MAX_WORDS      = 32768;
    localparam int  MAX_ENTRIES    = 256;
    localparam real REG_PERIOD_NS  = 50.0;
    localparam real REG_OFFSET_NS  = 7.3;
    localparam real RESET_NS       = 200.0;
    localparam real RESET_SKEW_NS  = 1.3;
    localparam int  DRAIN_CYCLES   = 64;
    localparam int  QUIET_CYCLES   = 200;
    localparam int  IDLE_CYCLES    = 4000;
    localparam int  FULL_CYCLES    = 200;
    localparam real PROGRESS_NS    = 150000.0;
    localparam real RUN_LIMIT_NS   = 4000000.0;
    localparam int  RATE_CYCLES    = 32;
    localparam int  LATENCY_LIMIT  = 44;

    localparam logic [15:0] ADDR_ID            = 16'h000;
    localparam logic [15:0] ADDR_CONTROL       = 16'h004;
    localparam logic [15:0] ADDR_THRESHOLD     = 16'h008;
    localparam logic [15:0] ADDR_CHARGE_SCALE  = 16'h00C;
    localparam logic [15:0] ADDR_RADIUS        = 16'h010;
    localparam logic [15:0] ADDR_STATUS        = 16'h014;
    localparam logic [15:0] ADDR_COUNTER_FIRST = 16'h020;
    localparam logic [15:0] ADDR_COUNTER_LAST  = 16'h040;

    localparam logic [11:0] MARKER_MODULE = 12'hFFF;

    // ------------------------------------------------------------------
    // Ports and design
    // ------------------------------------------------------------------

    logic        clk         = 1'b0;
    logic        rst_n       = 1'b1;
    logic        reg_clk     = 1'b0;
    logic        reg_rst_n   = 1'b1;
    logic        cl_valid    = 1'b0;
    logic        cl_ready;
    logic        cl_last     = 1'b0;
    logic [63:0] cl_data     = '0;
    logic        sd_valid    = 1'b0;
    logic        sd_ready;
    logic [63:0] sd_data     = '0;
    logic        pc_valid;
    logic        pc_ready    = 1'b0;
    logic [63:0] pc_data;
    logic        rg_req      = 1'b0;
    logic        rg_write    = 1'b0;
    logic [15:0] rg_addr     = '0;
    logic [31:0] rg_wdata    = '0;
    logic        rg_ack;
    logic [31:0] rg_rdata;
    logic        scan_en     = 1'b0;
    logic        scan_en_reg = 1'b0;
    logic        scan_mode   = 1'b0;
    logic [7:0]  scan_in     = '0;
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

    logic armed = 1'b0;

    port_protocol_checker protocol (
        .armed     (armed),
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .cl_ready  (cl_ready),
        .sd_ready  (sd_ready),
        .pc_valid  (pc_valid),
        .pc_ready  (pc_ready),
        .pc_data   (pc_data),
        .rg_req    (rg_req),
        .rg_write  (rg_write),
        .rg_ack    (rg_ack),
        .rg_rdata  (rg_rdata)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    real clk_period_ns = 12.475;
    real clk_high_ns   = 6.237;

    // The two half periods are rounded apart so that the period stays exact
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 12.475;
        clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
        forever begin
            #(clk_period_ns - clk_high_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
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

    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------

    string test_name   = "";
    string phase_label = "setup";
    int    failures    = 0;

    bit finished = 1'b0;

    // $finish ends the run only at the end of the time step, so the
    // verdict is printed once
    task automatic finish_run();
        int total;
        if (finished)
            return;
        finished = 1'b1;
        total = failures + protocol.violations;
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name, total);
        $finish;
    endtask

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("BENCH FAIL %s %s at %0.3f ns: %s", test_name, phase_label, $realtime, message);
    endtask

    task automatic fail_now(input string message);
        fail(message);
        finish_run();
    endtask

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] next;
        next = state;
        next = next ^ (next << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    // ------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------

    logic [67:0] cluster_words   [MAX_WORDS];
    logic [63:0] seed_words      [MAX_WORDS];
    logic [63:0] expected_words  [MAX_WORDS];
    logic [47:0] setup_entries   [MAX_ENTRIES];
    logic [47:0] counter_entries [MAX_ENTRIES];

    int cluster_total  = 0;
    int seed_total     = 0;
    int expected_total = 0;
    int setup_total    = 0;
    int counter_total  = 0;

    function automatic bit file_exists(input string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0)
            return 1'b0;
        $fclose(descriptor);
        return 1'b1;
    endfunction

    function automatic string case_folder(input int phase, input int phases);
        if (phases == 0)
            return {"tests/cases/", test_name};
        return $sformatf("tests/cases/%s/phase%0d", test_name, phase);
    endfunction

    function automatic int count_phases();
        int phases;
        phases = 0;
        while (file_exists($sformatf("tests/cases/%s/phase%0d/clusters.hex", test_name, phases)))
            phases++;
        return phases;
    endfunction

    task automatic load_case(input string folder);
        string names [5];
        names = '{"clusters", "seeds", "expected", "setup", "counters"};
        foreach (names[i])
            if (!file_exists({folder, "/", names[i], ".hex"}))
                fail_now({"missing case file ", folder, "/", names[i], ".hex"});

        $readmemh({folder, "/clusters.hex"}, cluster_words);
        $readmemh({folder, "/seeds.hex"}, seed_words);
        $readmemh({folder, "/expected.hex"}, expected_words);
        $readmemh({folder, "/setup.hex"}, setup_entries);
        $readmemh({folder, "/counters.hex"}, counter_entries);

        cluster_total  = int'(cluster_words[0][31:0]);
        seed_total     = int'(seed_words[0][31:0]);
        expected_total = int'(expected_words[0][31:0]);
        setup_total    = int'(setup_entries[0][31:0]);
        counter_total  = int'(counter_entries[0][31:0]);
        if (cluster_total >= MAX_WORDS || seed_total >= MAX_WORDS || expected_total >= MAX_WORDS
            || setup_total >= MAX_ENTRIES || counter_total >= MAX_ENTRIES)
            fail_now({"case too large for the bench: ", folder});
    endtask

    function automatic bit cluster_word_is_marker(input int index);
        return cluster_words[index][63:52] == MARKER_MODULE;
    endfunction

    function automatic bit seed_word_is_marker(input int index);
        return seed_words[index][63:52] == MARKER_MODULE;
    endfunction

    // Index of the last word of the cluster that starts at the given word
    function automatic int cluster_end(input int first);
        int index;
        index = first;
        while (index < cluster_total && !cluster_words[index][64])
            index++;
        return index;
    endfunction

    // ------------------------------------------------------------------
    // Cluster stream driver
    // ------------------------------------------------------------------

    int          cluster_next        = 1;
    int          cluster_limit       = 0;
    bit          cluster_restart     = 1'b0;
    int          cluster_gap         = 0;
    logic [31:0] cluster_random      = 32'h1357_9BDF;
    bit          cluster_header      = 1'b1;
    bit          cluster_marker      = 1'b0;
    int          clusters_accepted   = 0;
    int          cluster_stall       = 0;
    longint      cluster_accept_cycle [MAX_WORDS];
    longint      last_word_cycle     = 0;
    longint      last_accept_cycle   = 0;
    bit          latency_pending     = 1'b0;
    real         last_progress_ns    = 0.0;

    always @(posedge clk) begin
        bit offer;
        offer = 1'b1;

        if (cl_valid && cl_ready) begin
            if (cluster_header) begin
                cluster_marker = cl_data[63:52] == MARKER_MODULE;
                if (!cluster_marker) begin
                    cluster_accept_cycle[clusters_accepted] = cycle;
                    clusters_accepted++;
                end
            end
            if (cl_last && !cluster_marker) begin
                last_word_cycle = cycle;
                latency_pending = 1'b1;
            end
            cluster_header    = cl_last;
            last_accept_cycle = cycle;
            last_progress_ns  = $realtime;
            cluster_next++;
        end
        cluster_stall = (cl_valid && !cl_ready) ? cluster_stall + 1 : 0;

        if (cluster_restart) begin
            cluster_next      = 1;
            cluster_header    = 1'b1;
            clusters_accepted = 0;
            cluster_stall     = 0;
            cluster_restart   = 1'b0;
        end else if (cl_valid && !cl_ready) begin
            offer = 1'b0;
        end

        if (offer) begin
            cluster_random = xorshift(cluster_random);
            if (cluster_next <= cluster_limit && cluster_random % 1000 >= cluster_gap) begin
                cl_valid <= 1'b1;
                cl_last  <= cluster_words[cluster_next][64];
                cl_data  <= cluster_words[cluster_next][63:0];
            end else begin
                cl_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Seed stream driver
    // ------------------------------------------------------------------

    int          seed_next        = 1;
    int          seed_limit       = 0;
    bit          seed_restart     = 1'b0;
    int          seed_gap         = 0;
    logic [31:0] seed_random      = 32'h2468_ACE1;
    int          seed_markers     = 0;
    int          seed_stall       = 0;

    always @(posedge clk) begin
        bit offer;
        offer = 1'b1;

        if (sd_valid && sd_ready) begin
            if (sd_data[63:52] == MARKER_MODULE)
                seed_markers++;
            last_progress_ns = $realtime;
            seed_next++;
        end
        seed_stall = (sd_valid && !sd_ready) ? seed_stall + 1 : 0;

        if (seed_restart) begin
            seed_next    = 1;
            seed_markers = 0;
            seed_stall   = 0;
            seed_restart = 1'b0;
        end else if (sd_valid && !sd_ready) begin
            offer = 1'b0;
        end

        if (offer) begin
            seed_random = xorshift(seed_random);
            if (seed_next <= seed_limit && seed_random % 1000 >= seed_gap) begin
                sd_valid <= 1'b1;
                sd_data  <= seed_words[seed_next];
            end else begin
                sd_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output monitor and pc_ready patterns
    // ------------------------------------------------------------------

    int          received          = 0;
    int          cluster_words_out = 0;
    int          piece_words_out   = 0;
    longint      last_output_cycle = 0;
    bit          measure_latency   = 1'b0;
    longint      latency_worst     = -1;
    longint      latency_last      = -1;
    longint      cluster_out_cycle [MAX_WORDS];
    int          output_hold       = 0;
    bit          output_stall      = 1'b0;
    bit          long_stalls       = 1'b0;
    int          long_stall_left   = 0;
    logic [31:0] output_random     = 32'h0F1E_2D3C;

    always @(posedge clk) begin
        if (armed && rst_n && pc_valid && pc_ready) begin
            if (received >= expected_total)
                fail_now($sformatf("unexpected output word %0d (expected.hex holds %0d): %016h",
                                   received, expected_total, pc_data));
            if (pc_data !== expected_words[received + 1])
                fail_now($sformatf("output word %0d: expected %016h, got %016h",
                                   received, expected_words[received + 1], pc_data));
            received++;
            last_output_cycle = cycle;
            last_progress_ns  = $realtime;

            if (pc_data[63:62] == 2'b10) begin
                cluster_out_cycle[cluster_words_out] = cycle;
                cluster_words_out++;
                if (measure_latency && latency_pending && pc_data[31:29] == 3'd0)
                    latency_pending = 1'b0;
            end else if (pc_data[63] == 1'b0) begin
                piece_words_out++;
                if (measure_latency && latency_pending) begin
                    latency_last = cycle - last_word_cycle;
                    if (latency_last > latency_worst)
                        latency_worst = latency_last;
                    latency_pending = 1'b0;
                end
            end
        end

        output_random = xorshift(output_random);
        if (long_stalls && long_stall_left == 0 && output_random % 3000 == 0)
            long_stall_left = 256 + int'(output_random[25:16]) % 768;
        if (long_stall_left > 0)
            long_stall_left--;
        pc_ready <= !(output_stall || long_stall_left > 0 || output_random % 1000 < output_hold);
    end

    // ------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------

    initial begin
        #(RUN_LIMIT_NS);
        fail_now("watchdog: run time limit reached");
    end

    initial begin
        forever begin
            #(PROGRESS_NS / 4.0);
            if (armed && $realtime - last_progress_ns > PROGRESS_NS)
                fail_now($sformatf("watchdog: no transfer for %0.0f ns; output %0d of %0d, clusters %0d of %0d, seeds %0d of %0d",
                                   PROGRESS_NS, received, expected_total, cluster_next - 1, cluster_total,
                                   seed_next - 1, seed_total));
        end
    end

    // ------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------

    semaphore register_lock = new(1);
    real      request_ns    = 0.0;
    real      ack_ns        = 0.0;
    real      ack_fall_ns   = 0.0;
    int       split_engines = 0;
    logic [2:0]  engine_mask = 3'b000;
    logic [31:0] id_value    = '0;

    always @(negedge rg_ack)
        ack_fall_ns = $realtime;

    int  ack_rises   = 0;
    real ack_rise_ns = 0.0;

    always @(posedge rg_ack) begin
        last_progress_ns = $realtime;
        ack_rises++;
        ack_rise_ns = $realtime;
    end

    // The requester sits in the reg_clk domain, so reg_rst_n drops its
    // request at once and the access is abandoned
    task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit completed);
        register_lock.get(1);
        completed = 1'b0;
        read_data = '0;

        @(posedge reg_clk);
        while (!reg_rst_n || rg_ack)
            @(posedge reg_clk);
        rg_write   <= write;
        rg_addr    <= address;
        rg_wdata   <= data;
        rg_req     <= 1'b1;
        request_ns = $realtime;

        forever begin
            @(posedge reg_clk or negedge reg_rst_n);
            if (!reg_rst_n) begin
                rg_req <= 1'b0;
                break;
            end
            if (rg_ack) begin
                read_data = rg_rdata;
                completed = 1'b1;
                ack_ns    = $realtime;
                rg_req    <= 1'b0;
                break;
            end
        end

        if (completed) begin
            forever begin
                @(posedge reg_clk or negedge reg_rst_n);
                if (!reg_rst_n) begin
                    break;
                end
                if (!rg_ack)
                    break;
            end
        end
        register_lock.put(1);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit          completed;
        register_access(1'b1, address, data, unused, completed);
        if (!completed)
            fail($sformatf("write of %08h to %03h abandoned", data, address));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        bit completed;
        register_access(1'b0, address, '0, data, completed);
        if (!completed)
            fail($sformatf("read of %03h abandoned", address));
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected)
            fail($sformatf("register %03h (%s): expected %08h, got %08h", address, what, expected, data));
    endtask

    function automatic bit is_counter(input logic [15:0] address);
        return address >= ADDR_COUNTER_FIRST && address <= ADDR_COUNTER_LAST && address[1:0] == 2'b00;
    endfunction

    // Value that an idle block reads back after a write of the given data
    function automatic logic [31:0] idle_readback(input logic [15:0] address, input logic [31:0] data);
        if (address == ADDR_ID)
            return id_value;
        if (address == ADDR_CONTROL)
            return {29'b0, data[2:0] & engine_mask};
        if (address == ADDR_THRESHOLD || address == ADDR_CHARGE_SCALE || address == ADDR_RADIUS)
            return {28'b0, data[3:0]};
        return 32'b0;
    endfunction

    function automatic string status_problem(input logic [31:0] status);
        if (status[31:23] != 0 || status[19] != 1'b0)
            return "reserved bits set";
        if (status[8:0] > 9'd256)
            return "more than 256 windows";
        if (status[18:9] > 10'd512)
            return "more than 512 seeds";
        if ((status[22:20] & ~engine_mask) != 0)
            return "busy bit of an engine that is not built";
        return "";
    endfunction

    task automatic check_id();
        read_register(ADDR_ID, id_value);
        if (id_value[31:8] != 24'h435350 || id_value[7:4] != 4'd1 || id_value[3:0] < 1 || id_value[3:0] > 3)
            fail($sformatf("ID reads %08h", id_value));
        split_engines = int'(id_value[3:0]);
        engine_mask   = 3'((1 << split_engines) - 1);
    endtask

    task automatic apply_setup();
        for (int entry = 1; entry <= setup_total; entry++)
            write_register(setup_entries[entry][47:32], setup_entries[entry][31:0]);

        // Read back each address once, after its last write
        for (int entry = 1; entry <= setup_total; entry++) begin
            bit later;
            later = 1'b0;
            for (int other = entry + 1; other <= setup_total; other++)
                if (setup_entries[other][47:32] == setup_entries[entry][47:32])
                    later = 1'b1;
            if (!later)
                expect_register(setup_entries[entry][47:32],
                                idle_readback(setup_entries[entry][47:32], setup_entries[entry][31:0]),
                                $sformatf("read-back of setup.hex entry %0d", entry));
        end
    endtask

    // Last value that setup.hex writes to a setting, else its reset value
    function automatic logic [31:0] setup_value(input logic [15:0] address, input logic [31:0] reset_value);
        logic [31:0] value;
        value = reset_value;
        for (int entry = 1; entry <= setup_total; entry++)
            if (setup_entries[entry][47:32] == address)
                value = idle_readback(address, setup_entries[entry][31:0]);
        return value;
    endfunction

    task automatic check_counters();
        for (int entry = 1; entry <= counter_total; entry++)
            expect_register(counter_entries[entry][47:32], counter_entries[entry][31:0],
                            $sformatf("counters.hex entry %0d", entry));
    endtask

    task automatic check_defaults();
        expect_register(ADDR_CONTROL, {29'b0, engine_mask}, "reset value");
        expect_register(ADDR_THRESHOLD, 32'd3, "reset value");
        expect_register(ADDR_CHARGE_SCALE, 32'd6, "reset value");
        expect_register(ADDR_RADIUS, 32'd2, "reset value");
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    real reset_release_ns = 0.0;

    task automatic assert_resets(input bit core, input bit register);
        if (core) begin
            cluster_limit = 0;
            seed_limit    = 0;
            rst_n         = 1'b0;
        end
        if (register)
            reg_rst_n = 1'b0;
    endtask

    task automatic release_resets();
        rst_n            = 1'b1;
        reg_rst_n        = 1'b1;
        reset_release_ns = $realtime;
    endtask

    // Resets are placed off the clock edges so that no edge races them
    task automatic pulse_resets(input bit core, input bit register);
        @(posedge clk);
        #(RESET_SKEW_NS);
        assert_resets(core, register);
        #(RESET_NS);
        release_resets();
    endtask

    // ------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------

    task automatic set_traffic(input int cluster_permille, input int seed_permille, input int output_permille);
        cluster_gap = cluster_permille;
        seed_gap    = seed_permille;
        output_hold = output_permille;
    endtask

    // Both streams restart from word 1 at the next clk edge
    task automatic start_streams(input int clusters_to_offer, input int seeds_to_offer);
        received          = 0;
        cluster_words_out = 0;
        piece_words_out   = 0;
        cluster_restart   = 1'b1;
        seed_restart      = 1'b1;
        cluster_limit     = clusters_to_offer;
        seed_limit        = seeds_to_offer;
    endtask

    task automatic wait_drained();
        wait (cluster_next > cluster_total && seed_next > seed_total && received >= expected_total);
        repeat (DRAIN_CYCLES) @(posedge clk);
    endtask

    task automatic wait_output_quiet();
        do
            @(posedge clk);
        while (cycle - last_output_cycle < longint'(QUIET_CYCLES) || cycle - last_accept_cycle < longint'(QUIET_CYCLES));
    endtask

    task automatic enter_phase(input int phase, input int phases);
        phase_label = phases == 0 ? "case" : $sformatf("phase%0d", phase);
        load_case(case_folder(phase, phases));
    endtask

    task automatic finish_phase();
        wait_drained();
        check_counters();
        $display("%s %s: %0d output words match, %0d counter reads", test_name, phase_label,
                 expected_total, counter_total);
    endtask

    task automatic run_complete_phase(input int phase, input int phases);
        enter_phase(phase, phases);
        apply_setup();
        start_streams(cluster_total, seed_total);
        finish_phase();
    endtask

    task automatic run_complete_phases();
        int phases;
        phases = count_phases();
        if (phases == 0)
            run_complete_phase(0, 0);
        for (int phase = 0; phase < phases; phase++)
            run_complete_phase(phase, phases);
    endtask

    task automatic require_single_phase();
        if (count_phases() != 0)
            fail_now("this run takes a single-phase case");
    endtask

    // ------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------

    // Every built engine must be seen busy at least once while the engines
    // limit the rate
    logic [2:0] busy_seen    = 3'b000;
    int         status_reads = 0;

    task automatic poll_status_busy();
        logic [31:0] status;
        while (received < expected_total) begin
            read_register(ADDR_STATUS, status);
            if (status_problem(status) != "")
                fail($sformatf("STATUS %08h during the workload: %s", status, status_problem(status)));
            busy_seen |= status[22:20];
            status_reads++;
        end
    endtask

    task automatic run_workload();
        int  first;
        real interval;

        require_single_phase();
        set_traffic(0, 0, 0);
        enter_phase(0, 0);
        apply_setup();
        start_streams(cluster_total, seed_total);
        fork
            poll_status_busy();
        join_none
        finish_phase();
        for (int engine = 0; engine < split_engines; engine++)
            if (!busy_seen[engine])
                fail($sformatf("STATUS never showed engine %0d busy during the workload", engine));
        $display("%s: %0d STATUS reads during the traffic, busy bits seen %03b", test_name, status_reads, busy_seen);

        // Second half only, after the pixel buffer has filled
        first = clusters_accepted / 2;
        if (clusters_accepted < 8)
            fail_now("workload too short to measure");
        interval = real'(cluster_accept_cycle[clusters_accepted - 1] - cluster_accept_cycle[first])
                 / real'(clusters_accepted - 1 - first);
        $display("FIGURE cluster_interval_cycles %0.1f", interval);
        $display("FIGURE split_engines %0d", split_engines);
    endtask

    // ------------------------------------------------------------------
    // Run: idle
    // ------------------------------------------------------------------

    task automatic run_idle();
        require_single_phase();
        enter_phase(0, 0);
        if (cluster_total != 0 || seed_total != 0 || expected_total != 0)
            fail_now("the idle case must carry no traffic");
        set_traffic(0, 0, 0);
        apply_setup();
        start_streams(0, 0);

        $display("FIGURE idle_start_ns %0.0f", $realtime);
        repeat (IDLE_CYCLES) begin
            @(posedge clk);
            if (pc_valid)
                fail_now("pc_valid raised while idle");
        end
        $display("FIGURE idle_end_ns %0.0f", $realtime);

        for (int entry = 1; entry <= setup_total; entry++)
            if (!is_counter(setup_entries[entry][47:32]))
                expect_register(setup_entries[entry][47:32],
                                setup_value(setup_entries[entry][47:32], 32'b0),
                                "read-back after the idle window");
        check_counters();
    endtask

    // ------------------------------------------------------------------
    // Run: latency
    // ------------------------------------------------------------------

    task automatic run_latency();
        int cursor;
        int last;
        int seed_end;
        bit marker;

        require_single_phase();
        enter_phase(0, 0);
        set_traffic(0, 0, 0);
        apply_setup();
        start_streams(0, 0);
        @(posedge clk);
        measure_latency = 1'b1;

        // One event at a time: its seeds and marker first, then each cluster alone
        cursor   = 1;
        seed_end = 0;
        while (cursor <= cluster_total || seed_end < seed_total) begin
            if (seed_end < seed_total) begin
                seed_end++;
                while (seed_end < seed_total && !seed_word_is_marker(seed_end))
                    seed_end++;
                seed_limit = seed_end;
                wait (seed_next > seed_end);
                repeat (20) @(posedge clk);
            end
            while (cursor <= cluster_total) begin
                last          = cluster_end(cursor);
                marker        = cluster_word_is_marker(cursor);
                cluster_limit = last;
                wait (cluster_next > last);
                wait_output_quiet();
                cursor = last + 1;
                if (marker)
                    break;
            end
        end

        finish_phase();
        if (latency_worst < 0)
            fail_now("no piece word was measured");
        $display("FIGURE latency_cycles %0d", latency_worst);
    endtask

    // ------------------------------------------------------------------
    // Run: backpressure
    // ------------------------------------------------------------------

    task automatic run_backpressure();
        logic [31:0] status;

        require_single_phase();
        enter_phase(0, 0);
        set_traffic(0, 0, 0);
        apply_setup();

        // Seeds alone until the seed queue refuses
        start_streams(0, seed_total);
        wait (seed_stall >= FULL_CYCLES || seed_next > seed_total);
        if (seed_next > seed_total)
            fail_now("seed stream ended before the seed queue filled");
        read_register(ADDR_STATUS, status);
        if (status[18:9] != 10'd512 || status[8:0] != 9'd0)
            fail($sformatf("STATUS %08h with the seed queue full: expected 512 seeds and no window", status));

        // Clusters with the output stalled until the pixel buffer refuses
        output_stall  = 1'b1;
        cluster_limit = cluster_total;
        wait (cluster_stall >= FULL_CYCLES || cluster_next > cluster_total);
        if (cluster_next > cluster_total)
            fail_now("cluster stream ended before the pixel buffer filled");
        read_register(ADDR_STATUS, status);
        if (status[8:0] != 9'd256)
            fail($sformatf("STATUS %08h with the pixel buffer full: expected 256 windows", status));
        $display("%s: seed queue and pixel buffer filled at %0.0f ns", test_name, $realtime);

        // Random gaps and stalls for the rest
        output_stall = 1'b0;
        long_stalls  = 1'b1;
        set_traffic(300, 300, 400);
        finish_phase();
    endtask

    // ------------------------------------------------------------------
    // Run: markers
    // ------------------------------------------------------------------

    task automatic run_markers_phase(input int phase, input int phases);
        int cursor;
        int last;
        int event_count;

        enter_phase(phase, phases);
        apply_setup();
        start_streams(0, seed_total);

        // Hold each cluster event back until the seed stream has passed the next marker
        cursor      = 1;
        event_count = 0;
        while (cursor <= cluster_total) begin
            last = cluster_end(cursor);
            while (!cluster_word_is_marker(cursor) && last < cluster_total) begin
                cursor = last + 1;
                last   = cluster_end(cursor);
            end
            wait (seed_markers >= event_count + 2 || seed_next > seed_total || seed_stall >= FULL_CYCLES);
            cluster_limit = last;
            cursor        = last + 1;
            event_count++;
        end
        finish_phase();
    endtask

    task automatic run_markers();
        int phases;
        set_traffic(50, 50, 100);
        phases = count_phases();
        if (phases == 0)
            run_markers_phase(0, 0);
        for (int phase = 0; phase < phases; phase++)
            run_markers_phase(phase, phases);
    endtask

    // ------------------------------------------------------------------
    // Run: registers
    // ------------------------------------------------------------------

    function automatic logic [31:0] final_count(input logic [15:0] address);
        for (int entry = 1; entry <= counter_total; entry++)
            if (counter_entries[entry][47:32] == address)
                return counter_entries[entry][31:0];
        return 32'hFFFF;
    endfunction

    task automatic engines_off_stall();
        logic [31:0] status;
        int          clusters_before;
        int          pieces_before;

        if (received >= expected_total)
            fail_now("traffic ended before the engines were disabled");
        output_hold = 0;
        write_register(ADDR_CONTROL, 32'd0);
        expect_register(ADDR_CONTROL, 32'd0, "all engines disabled");
        repeat (400) @(posedge clk);
        clusters_before = cluster_words_out;
        pieces_before   = piece_words_out;
        repeat (1500) @(posedge clk);
        if (cluster_words_out != clusters_before || piece_words_out != pieces_before)
            fail("cluster or piece words left while every engine was disabled");
        read_register(ADDR_STATUS, status);
        if (status[22:20] != 3'b000)
            fail($sformatf("STATUS %08h shows a busy engine while every engine is disabled", status));
        if (received >= expected_total)
            fail("no traffic was held while every engine was disabled");
        write_register(ADDR_CONTROL, 32'h7);
        expect_register(ADDR_CONTROL, {29'b0, engine_mask}, "engines enabled again");
        output_hold = 100;
    endtask

    task automatic registers_during_traffic();
        logic [31:0] status;
        logic [31:0] count;
        logic [31:0] previous [9];
        logic [2:0]  mask;
        logic [15:0] address;

        foreach (previous[i])
            previous[i] = '0;
        mask = 3'b001;
        for (int round = 0; round < 12; round++) begin
            read_register(ADDR_STATUS, status);
            if (status_problem(status) != "")
                fail($sformatf("STATUS %08h during traffic: %s", status, status_problem(status)));

            address = ADDR_COUNTER_FIRST + 16'(4 * (round % 9));
            read_register(address, count);
            if (count[31:16] != 0 || count < previous[round % 9] || count > final_count(address))
                fail($sformatf("counter %03h reads %08h during traffic (earlier %08h, final %08h)",
                               address, count, previous[round % 9], final_count(address)));
            previous[round % 9] = count;

            // Engines toggle among the built ones, never all off
            write_register(ADDR_CONTROL, {29'b0, mask});
            expect_register(ADDR_CONTROL, {29'b0, mask & engine_mask}, "engine toggle");
            do
                mask = mask + 3'd1;
            while ((mask & engine_mask) == 0);
            repeat (100) @(posedge clk);
        end
        write_register(ADDR_CONTROL, 32'h7);
    endtask

    task automatic registers_idle_checks();
        logic [15:0] unmapped [6];
        unmapped = '{16'h018, 16'h01C, 16'h044, 16'h080, 16'h100, 16'hFFFC};

        // Read-only and unmapped addresses
        write_register(ADDR_ID, 32'hFFFF_FFFF);
        write_register(ADDR_STATUS, 32'hFFFF_FFFF);
        foreach (unmapped[i])
            write_register(unmapped[i], 32'hFFFF_FFFF);
        expect_register(ADDR_ID, id_value, "after a write to a read-only register");
        expect_register(ADDR_STATUS, 32'd0, "after a write to a read-only register");
        foreach (unmapped[i])
            expect_register(unmapped[i], 32'd0, "unmapped address");

        // Counters clear on a write of any value
        for (logic [15:0] address = ADDR_COUNTER_FIRST; address <= ADDR_COUNTER_LAST; address += 4) begin
            write_register(address, 32'hA5A5_5A5A);
            expect_register(address, 32'd0, "counter after a write");
        end
    endtask

    task automatic run_registers();
        int phases;
        phases = count_phases();
        if (phases < 1)
            fail_now("the registers run takes a phased case");
        set_traffic(100, 100, 100);

        enter_phase(0, phases);
        apply_setup();
        start_streams(cluster_total, seed_total);
        repeat (300) @(posedge clk);
        engines_off_stall();
        registers_during_traffic();
        finish_phase();

        for (int phase = 1; phase < phases; phase++)
            run_complete_phase(phase, phases);
        registers_idle_checks();
    endtask

    // ------------------------------------------------------------------
    // Register transfers that meet a reset
    // ------------------------------------------------------------------

    logic [31:0] pending_data      = '0;
    bit          pending_completed = 1'b0;
    bit          pending_done      = 1'b1;

    task automatic start_access(input bit write, input logic [15:0] address, input logic [31:0] data);
        pending_done = 1'b0;
        fork
            begin
                register_access(write, address, data, pending_data, pending_completed);
                pending_done = 1'b1;
            end
        join_none
        wait (rg_req === 1'b1);
    endtask

    // Expected outcome of one THRESHOLD access from old_value that met a reset
    task automatic judge_access(input bit core, input bit register, input bit write,
                                input logic [31:0] old_value, input logic [31:0] new_value, input string where);
        bit          early;
        logic [31:0] settled;

        wait (pending_done);
        early = pending_completed && ack_ns < reset_release_ns;

        if (core && !register) begin
            // rg_req stays high, so the access completes after the reset
            // unless it was acknowledged before the reset reached reg_clk
            if (!pending_completed)
                fail($sformatf("%s: access held over a core reset was never acknowledged", where));
            if (!write && pending_data !== (early ? old_value : 32'd3))
                fail($sformatf("%s: read returned %08h (acknowledged %s the reset)", where, pending_data,
                               early ? "before" : "after"));
            settled = write ? (early ? 32'd3 : new_value) : 32'd3;
        end else if (register && !core) begin
            if (pending_completed && !write && pending_data !== old_value)
                fail($sformatf("%s: read returned %08h before the register reset", where, pending_data));
            read_register(ADDR_THRESHOLD, settled);
            if (write && pending_completed && settled !== new_value)
                fail($sformatf("%s: acknowledged write lost, THRESHOLD reads %08h", where, settled));
            if (write && settled !== old_value && settled !== new_value)
                fail($sformatf("%s: THRESHOLD reads %08h, neither the old nor the new value", where, settled));
            if (!pending_completed) begin
                register_access(write, ADDR_THRESHOLD, new_value, pending_data, pending_completed);
                if (!write && pending_data !== old_value)
                    fail($sformatf("%s: repeated read returned %08h", where, pending_data));
            end
            settled = write ? new_value : old_value;
        end else begin
            if (pending_completed && !write && pending_data !== old_value)
                fail($sformatf("%s: read returned %08h before the resets", where, pending_data));
            settled = 32'd3;
        end
        expect_register(ADDR_THRESHOLD, settled, where);
    endtask

    // A reset is placed in each clk cycle of an idle transfer in turn
    task automatic sweep_transfer(input bit core, input bit register, input bit write);
        logic [31:0] old_value;
        logic [31:0] new_value;
        real         span_ns;
        int          steps;
        string       where;

        old_value = 32'h5;
        new_value = 32'hA;
        write_register(ADDR_THRESHOLD, old_value);
        write_register(ADDR_THRESHOLD, old_value);
        span_ns = ack_fall_ns - request_ns;
        steps   = int'($ceil(span_ns / clk_period_ns)) + 2;

        for (int step = 0; step < steps; step++) begin
            where = $sformatf("%s sweep, %s reset in clk cycle %0d of %0d",
                              write ? "write" : "read", core ? (register ? "both" : "core") : "register",
                              step, steps);
            write_register(ADDR_THRESHOLD, old_value);
            start_access(write, ADDR_THRESHOLD, new_value);
            #(step * clk_period_ns + 3.1);
            assert_resets(core, register);
            #(RESET_NS);
            release_resets();
            judge_access(core, register, write, old_value, new_value, where);
        end
        $display("%s: %s sweep over %0d clk cycles of a transfer", test_name, write ? "write" : "read", steps);
    endtask

    // ------------------------------------------------------------------
    // Runs: core reset and both resets
    // ------------------------------------------------------------------

    task automatic run_cut_pair(input int pair, input int phases, input bit register, input logic [31:0] random);
        int          cut;
        int          delay;
        bit          in_flight;
        logic [31:0] threshold;

        enter_phase(2 * pair, phases);
        apply_setup();
        threshold = setup_value(ADDR_THRESHOLD, 32'd3);
        start_streams(cluster_total, seed_total);

        // Cut point: a third of the way and two thirds, or random for both resets
        if (register)
            cut = 1 + int'(random % (expected_total > 2 ? expected_total - 2 : 1));
        else
            cut = expected_total * (pair % 2 + 1) / 3;
        delay = int'(random[27:24]);
        wait (received >= cut);
        repeat (delay) @(posedge clk);
        if (received >= expected_total)
            fail_now("phase ended before the reset");

        // The first pair also has a register read in flight
        in_flight = pair % 2 == 0;
        if (in_flight) begin
            start_access(1'b0, ADDR_THRESHOLD, '0);
            @(posedge reg_clk);
        end
        @(posedge clk);
        #(RESET_SKEW_NS);
        assert_resets(1'b1, register);
        $display("%s %s: reset after %0d of %0d output words%s", test_name, phase_label, received,
                 expected_total, in_flight ? ", register read in flight" : "");

        enter_phase(2 * pair + 1, phases);
        if (setup_total != 0)
            fail_now("the phase after a reset must have an empty setup.hex");
        #(RESET_NS);
        release_resets();

        // First cluster and seed word in the first clk cycle after the
        // reset, and a read in the first reg_clk cycle
        start_streams(cluster_total, seed_total);
        cluster_gap = 0;
        seed_gap    = 0;
        if (in_flight) begin
            @(posedge clk);
            set_traffic(register ? 200 : 100, register ? 200 : 100, register ? 300 : 200);
            judge_access(1'b1, register, 1'b0, threshold, 32'd0, "read in flight at the reset");
        end else begin
            start_access(1'b0, ADDR_THRESHOLD, '0);
            set_traffic(register ? 200 : 100, register ? 200 : 100, register ? 300 : 200);
            wait (pending_done);
            if (!pending_completed || pending_data !== 32'd3)
                fail($sformatf("first read after the reset returned %08h, expected THRESHOLD 3", pending_data));
        end
        finish_phase();
        check_defaults();
    endtask

    task automatic run_cut_pairs(input bit register);
        int          phases;
        logic [31:0] random;

        phases = count_phases();
        if (phases < 2 || phases % 2 != 0)
            fail_now("this run takes phases in pairs");
        random = 32'h9E37_79B9;
        for (int pair = 0; pair < phases / 2; pair++) begin
            random = xorshift(random);
            set_traffic(register ? 200 : 100, register ? 200 : 100, register ? 300 : 200);
            run_cut_pair(pair, phases, register, random);
        end
        phase_label = "sweep";
        sweep_transfer(1'b1, register, 1'b1);
        sweep_transfer(1'b1, register, 1'b0);
    endtask

    // ------------------------------------------------------------------
    // Core reset with the request held past its acknowledge
    // ------------------------------------------------------------------

    localparam int          HOLD_AFTER_ACK  = 14;
    localparam int          HOLD_AFTER_EXIT = 4;
    localparam int          HELD_ACK_EDGES  = 40;
    localparam real         LONG_RESET_NS   = 500.0;
    localparam logic [31:0] HELD_OLD_VALUE  = 32'h5;
    localparam logic [31:0] HELD_NEW_VALUE  = 32'hC;
    localparam logic [31:0] FOLLOW_RADIUS   = 32'h9;

    bit  held_reset_done = 1'b1;
    real held_fall_ns    = 0.0;

    // rst_n falls a number of reg_clk edges and clk cycles after rg_req
    // rose, or after rg_ack rose
    task automatic place_held_reset(input bit after_ack, input int edges, input int clk_cycles, input real length_ns,
                                    input int rises_before);
        if (after_ack)
            wait (ack_rises != rises_before);
        repeat (edges) @(posedge reg_clk);
        repeat (clk_cycles) @(posedge clk);
        @(posedge clk);
        #(RESET_SKEW_NS);
        assert_resets(1'b1, 1'b0);
        held_fall_ns = $realtime;
        #(length_ns);
        release_resets();
        held_reset_done = 1'b1;
    endtask

    // rg_req stays high for HOLD_AFTER_ACK reg_clk cycles after the
    // acknowledge is seen, and until the core has left reset
    task automatic hold_request(output logic [31:0] read_data, output bit acknowledged, output real first_ack_ns);
        int edges;
        int held;
        int exited;

        acknowledged = 1'b0;
        read_data    = '0;
        first_ack_ns = 0.0;
        edges        = 0;
        held         = 0;
        exited       = 0;
        forever begin
            @(posedge reg_clk);
            edges++;
            if (!acknowledged && rg_ack) begin
                acknowledged = 1'b1;
                read_data    = rg_rdata;
                first_ack_ns = ack_rise_ns;
            end
            if (acknowledged)
                held++;
            if (held_reset_done)
                exited++;
            if (acknowledged && held > HOLD_AFTER_ACK && exited > HOLD_AFTER_EXIT)
                break;
            if (!acknowledged && edges > HELD_ACK_EDGES)
                break;
        end
        rg_req <= 1'b0;
    endtask

    // One THRESHOLD access held over a core reset, then at once a read of
    // ID and a write, as a requester that drops rg_req late would issue
    // them
    task automatic held_request_step(input bit write, input bit after_ack, input int edges, input int clk_cycles,
                                     input real length_ns, inout int outcomes [3]);
        int          rises_before;
        int          rises;
        logic [31:0] read_data;
        bit          acknowledged;
        real         first_ack_ns;
        bit          early;
        logic [31:0] settled;
        string       access;
        string       where;

        if (write)
            access = "held write";
        else
            access = "held read";
        where = $sformatf("%s, %0.0f ns rst_n %0d reg_clk edges and %0d clk cycles after rg_%s rose", access,
                          length_ns, edges, clk_cycles, after_ack ? "ack" : "req");
        write_register(ADDR_THRESHOLD, HELD_OLD_VALUE);

        // Held access
        register_lock.get(1);
        @(posedge reg_clk);
        while (rg_ack)
            @(posedge reg_clk);
        rises_before    = ack_rises;
        held_reset_done = 1'b0;
        rg_write <= write;
        rg_addr  <= ADDR_THRESHOLD;
        rg_wdata <= HELD_NEW_VALUE;
        rg_req   <= 1'b1;
        fork
            place_held_reset(after_ack, edges, clk_cycles, length_ns, rises_before);
        join_none
        hold_request(read_data, acknowledged, first_ack_ns);
        rises = ack_rises - rises_before;
        register_lock.put(1);
        if (!acknowledged)
            fail_now($sformatf("%s: no acknowledge within %0d reg_clk cycles", where, HELD_ACK_EDGES));
        wait (held_reset_done);

        // Next accesses at once
        expect_register(ADDR_ID, id_value, {where, ", read of ID right after rg_req fell"});
        write_register(ADDR_RADIUS, FOLLOW_RADIUS);

        // An acknowledge up to the release completes the access before the reset
        early = first_ack_ns < reset_release_ns;
        if (first_ack_ns < held_fall_ns) begin
            outcomes[0]++;
            $display("%s %s: %s, acknowledged before rst_n fell", test_name, phase_label, where);
        end else if (early) begin
            outcomes[1]++;
            $display("%s %s: %s, acknowledged %0.1f ns after rst_n fell", test_name, phase_label, where,
                     first_ack_ns - held_fall_ns);
        end else begin
            outcomes[2]++;
            $display("%s %s: %s, acknowledged after rst_n rose", test_name, phase_label, where);
        end
        if (rises != 1)
            fail($sformatf("%s: %0d acknowledges while rg_req was held", where, rises));
        if (!write && read_data !== (early ? HELD_OLD_VALUE : 32'd3))
            fail($sformatf("%s: read returned %08h (acknowledged %s the release)", where, read_data,
                           early ? "before" : "after"));
        settled = write && !early ? HELD_NEW_VALUE : 32'd3;
        expect_register(ADDR_THRESHOLD, settled, {where, ", THRESHOLD after the reset"});
        expect_register(ADDR_RADIUS, FOLLOW_RADIUS, {where, ", write that followed"});
    endtask

    // rst_n falls in each clk cycle of the first four reg_clk cycles of a
    // request, and 0 to 4 reg_clk cycles after its acknowledge, for the
    // longer reset and the shortest one
    task automatic sweep_held_request();
        real lengths_ns [2];
        int  outcomes [3];
        int  steps;

        phase_label = "held request";
        lengths_ns  = '{LONG_RESET_NS, RESET_NS};
        outcomes    = '{0, 0, 0};
        steps       = 0;
        foreach (lengths_ns[length]) begin
            for (int write = 0; write < 2; write++) begin
                for (int edges = 0; edges < 4; edges++) begin
                    for (int clk_cycles = 0; clk_cycles < 4; clk_cycles++) begin
                        held_request_step(write[0], 1'b0, edges, clk_cycles, lengths_ns[length], outcomes);
                        steps++;
                    end
                end
                for (int edges = 0; edges <= 4; edges++) begin
                    held_request_step(write[0], 1'b1, edges, 0, lengths_ns[length], outcomes);
                    steps++;
                end
            end
        end
        $display("%s: %0d accesses held over a core reset, acknowledged %0d before rst_n fell, %0d before it rose and %0d after",
                 test_name, steps, outcomes[0], outcomes[1], outcomes[2]);

        pulse_resets(1'b1, 1'b0);
        check_defaults();
    endtask

    // ------------------------------------------------------------------
    // Core reset over the path of one event
    // ------------------------------------------------------------------

    task automatic enter_sweep_case(input int part, input string label);
        phase_label = label;
        load_case($sformatf("tests/cases/%s/sweep/phase%0d", test_name, part));
        if (setup_total != 0)
            fail_now("the sweep cases run at the reset values");
    endtask

    // Both streams start in the cycle after this task returns the anchor
    task automatic start_lead_in(output longint anchor);
        enter_sweep_case(0, "sweep lead-in");
        start_streams(cluster_total, seed_total);
        @(posedge clk);
        anchor = cycle;
    endtask

    // The lead-in event is cut by rst_n in each clk cycle from the first
    // offered word to past its last output word, and every cut is followed
    // by an event that is compared in full.  Odd steps hold pc_ready low,
    // so that the reset also meets words waiting at the output.
    task automatic sweep_traffic();
        longint anchor;
        int     steps;

        set_traffic(0, 0, 0);
        start_lead_in(anchor);
        finish_phase();
        steps = int'(last_output_cycle - anchor) + 4;

        for (int step = 0; step < steps; step++) begin
            output_stall = step % 2 == 1;
            start_lead_in(anchor);
            repeat (step) @(posedge clk);
            #(RESET_SKEW_NS);
            assert_resets(1'b1, 1'b0);

            enter_sweep_case(1, $sformatf("sweep step %0d of %0d", step, steps));
            #(RESET_NS);
            output_stall = 1'b0;
            release_resets();
            set_traffic(0, 0, 200);
            start_streams(cluster_total, seed_total);
            finish_phase();
            set_traffic(0, 0, 0);
        end
        $display("%s: core reset in each of %0d clk cycles of an event", test_name, steps);
    endtask

    // ------------------------------------------------------------------
    // Reset release in test mode
    // ------------------------------------------------------------------

    task automatic ready_edges_after_reset(output int edges);
        pulse_resets(1'b1, 1'b0);
        edges = 0;
        do begin
            @(posedge clk);
            edges++;
            #(RESET_SKEW_NS);
        end while (!(cl_ready && sd_ready) && edges < 64);
        if (!(cl_ready && sd_ready))
            fail_now($sformatf("cl_ready and sd_ready still low 64 clk cycles after rst_n rose (scan_mode %b)",
                               scan_mode));
    endtask

    // scan_mode bypasses the two-flop reset synchronizer, so the stream
    // inputs are ready exactly two clk edges sooner than in functional mode
    task automatic test_mode_reset_release();
        int functional_edges;
        int test_edges;

        phase_label = "test mode";
        ready_edges_after_reset(functional_edges);
        scan_mode = 1'b1;
        ready_edges_after_reset(test_edges);
        scan_mode = 1'b0;
        if (functional_edges - test_edges != 2)
            fail($sformatf("ready %0d clk edges after rst_n rose with scan_mode 1, %0d with scan_mode 0",
                           test_edges, functional_edges));
        $display("%s: ready %0d clk edges after the core reset, %0d with scan_mode high", test_name,
                 functional_edges, test_edges);
        check_defaults();
    endtask

    // ------------------------------------------------------------------
    // Run: register reset
    // ------------------------------------------------------------------

    task automatic register_resets_during_traffic();
        logic [31:0] threshold;
        logic [31:0] status;

        threshold = setup_value(ADDR_THRESHOLD, 32'd3);
        repeat (200) @(posedge clk);
        if (received >= expected_total)
            fail_now("traffic ended before the register reset");

        // Read abandoned, then read again in the first reg_clk cycle
        start_access(1'b0, ADDR_STATUS, '0);
        @(posedge reg_clk);
        pulse_resets(1'b0, 1'b1);
        wait (pending_done);
        read_register(ADDR_STATUS, status);
        if (status_problem(status) != "")
            fail($sformatf("STATUS %08h after a register reset: %s", status, status_problem(status)));

        // No access in flight
        repeat (150) @(posedge clk);
        pulse_resets(1'b0, 1'b1);
        expect_register(ADDR_THRESHOLD, threshold, "first access after a register reset");

        // Writes of the value already held, cut early and late
        start_access(1'b1, ADDR_THRESHOLD, threshold);
        pulse_resets(1'b0, 1'b1);
        wait (pending_done);
        expect_register(ADDR_THRESHOLD, threshold, "after a write cut by a register reset");
        start_access(1'b1, ADDR_CONTROL, 32'h7);
        wait (rg_ack === 1'b1);
        pulse_resets(1'b0, 1'b1);
        wait (pending_done);
        expect_register(ADDR_CONTROL, {29'b0, engine_mask}, "after a write cut by a register reset");
    endtask

    task automatic run_reset_reg();
        int phases;
        phases = count_phases();
        set_traffic(100, 100, 200);
        for (int phase = 0; phase < (phases == 0 ? 1 : phases); phase++) begin
            enter_phase(phase, phases);
            apply_setup();
            start_streams(cluster_total, seed_total);
            register_resets_during_traffic();
            finish_phase();
        end
        phase_label = "sweep";
        sweep_transfer(1'b0, 1'b1, 1'b1);
        sweep_transfer(1'b0, 1'b1, 1'b0);
    endtask

    // ------------------------------------------------------------------
    // Run: seeds
    // ------------------------------------------------------------------

    int window_words [MAX_WORDS];
    int window_count = 0;

    task automatic count_window_words();
        int cursor;
        int last;
        window_count = 0;
        cursor       = 1;
        while (cursor <= cluster_total) begin
            last = cluster_end(cursor);
            if (!cluster_word_is_marker(cursor)) begin
                window_words[window_count] = last - cursor + 1;
                window_count++;
            end
            cursor = last + 1;
        end
    endtask

    // Mean spacing of the cluster words of one unbroken stretch of windows.
    // The input takes one word a cycle, so windows of more than 32/N words
    // are held to their length instead.
    task automatic stretch_interval(input int low_pixel_words, input int high_pixel_words, inout real worst);
        int     first;
        int     last;
        int     count;
        int     limit;
        longint span;
        real    interval;
        string  name;

        first = -1;
        last  = -1;
        count = 0;
        for (int window = 0; window < window_count; window++) begin
            if (window_words[window] - 1 >= low_pixel_words && window_words[window] - 1 <= high_pixel_words) begin
                if (first < 0)
                    first = window;
                last = window;
                count++;
            end
        end
        name = $sformatf("%0d to %0d pixel words", low_pixel_words, high_pixel_words);
        if (count < 8 || count != last - first + 1)
            fail_now($sformatf("the stretch of %s must be eight or more windows in a row", name));

        limit    = (high_pixel_words + 1) * split_engines > RATE_CYCLES ? (high_pixel_words + 1) * split_engines
                                                                        : RATE_CYCLES;
        span     = cluster_out_cycle[last] - cluster_out_cycle[first];
        interval = real'(span) / real'(count - 1);
        $display("%s %s: %0d windows of %s, %0.2f cycles between cluster words", test_name, phase_label, count,
                 name, interval);
        if (span * split_engines > longint'(limit) * (count - 1))
            fail($sformatf("windows of %s: %0.2f cycles between clusters, limit %0.2f", name, interval,
                           real'(limit) / real'(split_engines)));
        if (interval > worst)
            worst = interval;
    endtask

    task automatic four_seed_rate(input int phase, input int phases);
        real worst;

        set_traffic(0, 0, 0);
        enter_phase(phase, phases);
        apply_setup();
        start_streams(cluster_total, seed_total);
        finish_phase();

        // Long windows first, at the input rate, then short ones at the engine rate
        count_window_words();
        worst = 0.0;
        stretch_interval(31, 31, worst);
        stretch_interval(1, 2, worst);
        $display("FIGURE four_seed_interval_cycles %0.1f", worst);
    endtask

    // Seeds of the event between the previous window's module and this one.
    // The matcher has taken every seed up to the previous module, so these
    // are the ones it must load and retire first.
    function automatic int seeds_ahead(input int first, input int last, input int previous, input int module_number);
        int count;
        count = 0;
        for (int index = first; index <= last; index++)
            if (int'(seed_words[index][63:52]) > previous && int'(seed_words[index][63:52]) < module_number)
                count++;
        return count;
    endfunction

    function automatic int seeds_of_module(input int first, input int last, input int module_number);
        int count;
        count = 0;
        for (int index = first; index <= last; index++)
            if (int'(seed_words[index][63:52]) == module_number)
                count++;
        return count;
    endfunction

    // Seeds of the event wait this long in the idle block before its first cluster
    localparam int SEED_SETTLE_CYCLES      = 100;
    localparam int SEEDS_AHEAD_MAX         = 16;
    localparam int SEEDS_AHEAD_EXTRA_LIMIT = 3;
    localparam int MODULE_SEEDS_MAX        = 16;

    int     ahead_count        [MAX_ENTRIES];
    int     ahead_words        [MAX_ENTRIES];
    int     ahead_phase        [MAX_ENTRIES];
    longint ahead_latency      [MAX_ENTRIES];
    int     ahead_module_seeds [MAX_ENTRIES];
    bit     ahead_first_window [MAX_ENTRIES];
    int     ahead_total = 0;

    task automatic seeds_ahead_latency(input int phase, input int phases);
        int  cursor;
        int  last;
        int  seed_first;
        int  seed_end;
        int  previous;
        int  module_number;
        int  ahead;
        int  module_seeds;
        bit  first_window;
        int  words;
        bit  marker;

        set_traffic(0, 0, 0);
        enter_phase(phase, phases);
        apply_setup();
        start_streams(0, 0);
        @(posedge clk);
        measure_latency = 1'b1;

        // One event at a time, its seeds and marker queued before any cluster
        cursor   = 1;
        seed_end = 0;
        while (cursor <= cluster_total) begin
            if (seed_end >= seed_total)
                fail_now("seed stream ended before the cluster stream");
            seed_first = seed_end + 1;
            seed_end   = seed_first;
            while (seed_end < seed_total && !seed_word_is_marker(seed_end))
                seed_end++;
            seed_limit = seed_end;
            wait (seed_next > seed_end);
            repeat (SEED_SETTLE_CYCLES) @(posedge clk);

            previous = -1;
            while (cursor <= cluster_total) begin
                last   = cluster_end(cursor);
                marker = cluster_word_is_marker(cursor);
                words  = last - cursor + 1;
                ahead  = 0;
                if (!marker) begin
                    module_number = int'(cluster_words[cursor][63:52]);
                    ahead         = seeds_ahead(seed_first, seed_end, previous, module_number);
                    module_seeds  = seeds_of_module(seed_first, seed_end, module_number);
                    first_window  = module_number != previous;
                    previous      = module_number;
                    latency_last  = -1;
                end
                cluster_limit = last;
                wait (cluster_next > last);
                wait_output_quiet();
                cursor = last + 1;
                if (marker)
                    break;

                if (latency_last < 0)
                    fail_now($sformatf("no piece word measured for the window at cluster word %0d", last));
                if (ahead_total >= MAX_ENTRIES)
                    fail_now("too many windows in the seeds-ahead phase");
                $display("%s %s: %2d seeds of its module, %2d ahead, %s window, %2d-word cluster, latency %0d cycles",
                         test_name, phase_label, module_seeds, ahead, first_window ? "first" : "later", words,
                         latency_last);
                ahead_count[ahead_total]        = ahead;
                ahead_words[ahead_total]        = words;
                ahead_phase[ahead_total]        = phase;
                ahead_latency[ahead_total]      = latency_last;
                ahead_module_seeds[ahead_total] = module_seeds;
                ahead_first_window[ahead_total] = first_window;
                ahead_total++;
            end
        end
        finish_phase();
    endtask

    // Seeds of earlier modules that wait in an idle block are not
    // contention, so every window is held to the latency limit. A window
    // with seeds ahead is also held to three cycles over the slowest window
    // of its length with none ahead, because a slow drop in one read-ahead
    // place stays well inside the absolute limit.
    task automatic judge_seeds_ahead();
        longint uncontended [int];
        longint worst;
        longint extra;
        longint extra_worst;
        bit     compared;
        int     most_ahead;

        phase_label = "seeds ahead";
        worst       = -1;
        most_ahead  = 0;
        for (int window = 0; window < ahead_total; window++) begin
            if (ahead_count[window] > SEEDS_AHEAD_MAX)
                fail_now($sformatf("phase%0d holds a window with %0d seeds ahead, more than %0d", ahead_phase[window],
                                   ahead_count[window], SEEDS_AHEAD_MAX));
            if (ahead_latency[window] > LATENCY_LIMIT)
                fail($sformatf("phase%0d: latency %0d cycles with %0d seeds of earlier modules ahead, %0d-word cluster, limit %0d",
                               ahead_phase[window], ahead_latency[window], ahead_count[window], ahead_words[window],
                               LATENCY_LIMIT));
            if (ahead_latency[window] > worst)
                worst = ahead_latency[window];
            if (ahead_count[window] > most_ahead)
                most_ahead = ahead_count[window];
            if (ahead_count[window] == 0
                && (!uncontended.exists(ahead_words[window]) || ahead_latency[window] > uncontended[ahead_words[window]]))
                uncontended[ahead_words[window]] = ahead_latency[window];
        end
        if (uncontended.num() == 0 || most_ahead < SEEDS_AHEAD_MAX)
            fail_now($sformatf("the seeds-ahead phases need windows with none and with %0d seeds ahead", SEEDS_AHEAD_MAX));

        foreach (uncontended[words])
            $display("%s: %0d-word cluster, latency %0d cycles with no seed ahead", test_name, words,
                     uncontended[words]);
        $display("FIGURE seeds_ahead_latency_cycles %0d", worst);

        // Extra cycles over the same length with none ahead
        extra_worst = 0;
        compared    = 1'b0;
        for (int window = 0; window < ahead_total; window++) begin
            if (ahead_count[window] == 0)
                continue;
            if (!uncontended.exists(ahead_words[window])) begin
                fail_now($sformatf("phase%0d: no %0d-word cluster without seeds ahead to compare with",
                                   ahead_phase[window], ahead_words[window]));
                return;
            end
            extra = ahead_latency[window] - uncontended[ahead_words[window]];
            if (!compared || extra > extra_worst)
                extra_worst = extra;
            compared = 1'b1;
            if (extra > SEEDS_AHEAD_EXTRA_LIMIT)
                fail($sformatf("phase%0d: latency %0d cycles with %0d seeds of earlier modules ahead, %0d-word cluster, %0d more than with none ahead (%0d), limit %0d more",
                               ahead_phase[window], ahead_latency[window], ahead_count[window], ahead_words[window],
                               extra, uncontended[ahead_words[window]], SEEDS_AHEAD_EXTRA_LIMIT));
        end
        $display("FIGURE seeds_ahead_extra_cycles %0d", extra_worst);
    endtask

    // Module windows against the latency limit
    task automatic judge_module_windows();
        longint worst;
        bit     fullest;

        phase_label = "module windows";
        worst       = -1;
        fullest     = 1'b0;
        for (int window = 0; window < ahead_total; window++) begin
            if (ahead_latency[window] > LATENCY_LIMIT)
                fail($sformatf("phase%0d: latency %0d cycles, %s window of a module with %0d seeds queued and %0d seeds of earlier modules ahead, %0d-word cluster, limit %0d",
                               ahead_phase[window], ahead_latency[window],
                               ahead_first_window[window] ? "first" : "later", ahead_module_seeds[window],
                               ahead_count[window], ahead_words[window], LATENCY_LIMIT));
            if (ahead_latency[window] > worst)
                worst = ahead_latency[window];
            if (ahead_first_window[window] && ahead_module_seeds[window] == MODULE_SEEDS_MAX
                && ahead_count[window] == SEEDS_AHEAD_MAX)
                fullest = 1'b1;
        end
        if (!fullest) begin
            fail_now($sformatf("the module-windows phase needs a first window with %0d seeds of its module and %0d ahead",
                               MODULE_SEEDS_MAX, SEEDS_AHEAD_MAX));
            return;
        end
        $display("FIGURE module_windows_latency_cycles %0d", worst);
    endtask

    // The phase holds pairs of events. Each pair's seeds and both its seed
    // markers are queued in the idle block first, and its cluster words
    // follow one a cycle, so the first window of the second event is taken
    // right after the marker pair, with no seed moving in the queue between.
    localparam int EVENTS_PER_PAIR = 2;

    task automatic windows_after_markers(input int phase, input int phases);
        int cursor;
        int first;
        int last;
        int seed_end;

        set_traffic(0, 0, 0);
        enter_phase(phase, phases);
        apply_setup();
        start_streams(0, 0);
        @(posedge clk);

        cursor   = 1;
        seed_end = 0;
        while (cursor <= cluster_total) begin
            if (seed_end >= seed_total)
                fail_now("seed stream ended before the cluster stream");
            for (int marker = 0; marker < EVENTS_PER_PAIR; marker++) begin
                seed_end++;
                while (seed_end < seed_total && !seed_word_is_marker(seed_end))
                    seed_end++;
            end
            seed_limit = seed_end;
            wait (seed_next > seed_end);
            repeat (SEED_SETTLE_CYCLES) @(posedge clk);

            // Clusters up to the second cluster marker
            last = cursor - 1;
            for (int marker = 0; marker < EVENTS_PER_PAIR; marker++) begin
                do begin
                    first = last + 1;
                    last  = cluster_end(first);
                end while (!cluster_word_is_marker(first) && last < cluster_total);
            end
            cluster_limit = last;
            wait (cluster_next > last);
            wait_output_quiet();
            cursor = last + 1;
        end
        finish_phase();
    endtask

    task automatic run_seeds();
        if (count_phases() != 5)
            fail_now("the seeds run takes five phases");
        four_seed_rate(0, 5);

        ahead_total = 0;
        seeds_ahead_latency(1, 5);
        seeds_ahead_latency(2, 5);
        judge_seeds_ahead();

        ahead_total = 0;
        seeds_ahead_latency(3, 5);
        judge_module_windows();

        windows_after_markers(4, 5);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            fail_now("no +test given");

        // Both resets at the minimum length from a defined falling edge
        #1.0;
        assert_resets(1'b1, 1'b1);
        #(RESET_NS / 2.0);
        armed = 1'b1;
        #(RESET_NS / 2.0);
        release_resets();
        last_progress_ns = $realtime;

        check_id();

        if (test_name == "workload") begin
            run_workload();
        end else if (test_name == "idle") begin
            run_idle();
        end else if (test_name == "latency") begin
            run_latency();
        end else if (test_name == "backpressure") begin
            run_backpressure();
        end else if (test_name == "limits") begin
            set_traffic(100, 100, 200);
            run_complete_phases();
        end else if (test_name == "markers") begin
            run_markers();
        end else if (test_name == "registers") begin
            run_registers();
        end else if (test_name == "split") begin
            set_traffic(50, 50, 100);
            run_complete_phases();
        end else if (test_name == "reset_core") begin
            run_cut_pairs(1'b0);
            sweep_traffic();
            test_mode_reset_release();
            sweep_held_request();
        end else if (test_name == "reset_reg") begin
            run_reset_reg();
        end else if (test_name == "reset_both") begin
            run_cut_pairs(1'b1);
        end else if (test_name == "seeds") begin
            run_seeds();
        end else begin
            fail_now({"unknown test ", test_name});
        end

        finish_run();
    end

endmodule
