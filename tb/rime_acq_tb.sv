// Self-checking top-level testbench of rime_acq, one scenario per +test=NAME
`timescale 1ns/1ps

module rime_acq_tb;

    // Protocol and timing
    localparam logic [7:0]  NODE_ID = 8'h2C;
    localparam logic [15:0] BLOCK_ID = 16'h4C32;
    localparam int SNAPSHOT_SAMPLES = 20460;
    localparam int PASS_CYCLES = 20480;
    localparam int START_WAIT = 256;
    localparam int REPORT_OFFSET = 21;
    localparam real RING_PERIOD = 20.0;
    localparam real RING_ORIGIN = 7.313;
    localparam int MAX_BEATS = 1024;
    localparam int MAX_BURSTS = 256;
    localparam int MAX_SETUP_WORDS = 16;
    localparam int RELEASE_EDGES = 4;

    // Registers
    localparam logic [6:0] REG_ID = 7'd0;
    localparam logic [6:0] REG_CONTROL = 7'd1;
    localparam logic [6:0] REG_STATUS = 7'd2;
    localparam logic [6:0] REG_CODE_INIT = 7'd3;
    localparam logic [6:0] REG_DOP_START = 7'd4;
    localparam logic [6:0] REG_DOP_STEP = 7'd5;
    localparam logic [6:0] REG_SEARCH_SIZE = 7'd6;
    localparam logic [6:0] REG_SNAP_START = 7'd7;

    localparam logic [31:0] CMD_CLEAR = 32'd0;
    localparam logic [31:0] CMD_ACQUIRE = 32'd1;
    localparam logic [31:0] CMD_SEARCH = 32'd2;
    localparam logic [31:0] CMD_ABORT = 32'd3;

    // Sticky errors, STATUS[21:16]
    localparam int ERR_BUSY = 0;
    localparam int ERR_NO_SNAPSHOT = 1;
    localparam int ERR_SIZE = 2;
    localparam int ERR_PENDING = 3;
    localparam int ERR_NOT_READY = 4;
    localparam int ERR_DROPPED = 5;

    localparam int PHASE_IDLE = 0;
    localparam int PHASE_CAPTURE = 1;
    localparam int PHASE_CODE_LOAD = 2;
    localparam int PHASE_SEARCH = 3;
    localparam int ANY = -1;

    // Ports
    logic        clk;
    logic        rst_n;
    logic        ring_clk;
    logic        ring_rst_n;
    logic        smp_valid;
    logic [3:0]  smp_i;
    logic [3:0]  smp_q;
    logic        rpt_valid;
    logic [1:0]  rpt_rank;
    logic [14:0] rpt_delay;
    logic [7:0]  rpt_bin;
    logic [31:0] rpt_metric;
    logic [7:0]  rpt_tag;
    logic        rpt_last;
    logic        ring_in_valid;
    logic [7:0]  ring_in_data;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic        scan_en;
    logic        test_mode;
    logic [16:0] scan_in;
    logic [16:0] scan_out;

    rime_acq dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .rpt_valid      (rpt_valid),
        .rpt_rank       (rpt_rank),
        .rpt_delay      (rpt_delay),
        .rpt_bin        (rpt_bin),
        .rpt_metric     (rpt_metric),
        .rpt_tag        (rpt_tag),
        .rpt_last       (rpt_last),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Bench state
    string  test_name = "";
    string  stage = "start";
    int     error_count = 0;
    real    watchdog_ns = 3.0e6;
    int     lanes = 0;
    int     max_passes = 0;
    int     vector_lanes = 0;
    longint cycle = 0;
    longint ring_cycle = 0;
    real    clk_period = 0.9775;
    real    clk_origin_time = 0.0;
    longint clk_origin_cycle = 1;
    bit     clk_hold = 1'b0;
    logic   sample_tick = 1'b0;
    logic   ring_tick = 1'b0;
    bit     core_checks_on = 1'b0;
    bit     ring_checks_on = 1'b0;

    // Check counts for the summary lines
    int status_checks = 0;
    int register_checks = 0;
    int ring_bytes_checked = 0;
    int idle_cycles_checked = 0;

    // Failure report
    function automatic void fail(string message);
        error_count++;
        $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", stage, message, cycle, $realtime);
        if (error_count >= 25) begin
            $fatal(1, "BENCH FAIL %0d failures, stopping", error_count);
        end
    endfunction

    // Core clock, edges placed on an exact grid so that +period_ns holds over long runs
    initial begin : core_clock
        real next_time;
        clk = 1'b0;
        if ($value$plusargs("period_ns=%f", clk_period)) begin
            $display("clk period %0.4f ns", clk_period);
        end
        clk_origin_cycle = 1;
        clk_origin_time = 0.5 * clk_period;
        forever begin
            next_time = clk_origin_time + real'(cycle + 1 - clk_origin_cycle) * clk_period;
            if (next_time > $realtime) #(next_time - $realtime);
            if (clk_hold) begin
                wait (!clk_hold);
                clk_origin_cycle = cycle + 1;
                clk_origin_time = $realtime + 0.5 * clk_period;
                #(0.5 * clk_period);
            end
            cycle = cycle + 1;
            clk = 1'b1;
            #(0.1 * clk_period) sample_tick = 1'b1;
            next_time = clk_origin_time + (real'(cycle - clk_origin_cycle) + 0.5) * clk_period;
            if (next_time > $realtime) #(next_time - $realtime);
            clk = 1'b0;
            sample_tick = 1'b0;
        end
    end

    // Ring clock, 20 ns with an odd phase against clk
    initial begin : ring_clock
        real next_time;
        ring_clk = 1'b0;
        forever begin
            next_time = RING_ORIGIN + real'(ring_cycle) * RING_PERIOD;
            if (next_time > $realtime) #(next_time - $realtime);
            ring_cycle = ring_cycle + 1;
            ring_clk = 1'b1;
            #1.0 ring_tick = 1'b1;
            next_time = RING_ORIGIN + (real'(ring_cycle - 1) + 0.5) * RING_PERIOD;
            if (next_time > $realtime) #(next_time - $realtime);
            ring_clk = 1'b0;
            ring_tick = 1'b0;
        end
    end

    function automatic real ring_edge_time(longint edge_index);
        return RING_ORIGIN + real'(edge_index - 1) * RING_PERIOD;
    endfunction

    // Position of a time on the clk edge grid (edge numbers, fractional)
    function automatic real clk_coordinate(real time_ns);
        return real'(clk_origin_cycle) + (time_ns - clk_origin_time) / clk_period;
    endfunction

    // Watchdog
    initial begin : watchdog
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns) begin
                $display("BENCH FAIL watchdog: test %s stuck in '%s' at cycle %0d", test_name, stage, cycle);
                $fatal(1, "BENCH FAIL watchdog");
            end
        end
    end

    task automatic arm_watchdog(longint cycles);
        watchdog_ns = $realtime + real'(cycles) * clk_period + 2.0e5;
    endtask

    // Reset synchronizer models: two stages cleared at once, then two plain flops, so the domain's
    // reset falls at the second edge after the port falls (the logic still acts at edges 1 and 2 and
    // is held from edge 3) and rises at the fourth edge after the port rises; the fifth is the first
    // at which logic acts
    logic [1:0] core_sync_model = 2'b00;
    logic [1:0] ring_sync_model = 2'b00;
    logic [1:0] core_assert_model = 2'b00;
    logic [1:0] ring_assert_model = 2'b00;
    logic       ring_normal = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_sync_model <= 2'b00;
        end else begin
            core_sync_model <= {core_sync_model[0], 1'b1};
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_sync_model <= 2'b00;
        end else begin
            ring_sync_model <= {ring_sync_model[0], 1'b1};
        end
    end

    always @(posedge clk) begin
        core_assert_model <= {core_assert_model[0], core_sync_model[1]};
    end

    always @(posedge ring_clk) begin
        ring_assert_model <= {ring_assert_model[0], ring_sync_model[1]};
    end

    // test_mode hands the reset ports straight to the logic
    wire core_release = test_mode ? rst_n : core_assert_model[1];
    wire ring_release = test_mode ? ring_rst_n : ring_assert_model[1];

    always @(posedge ring_clk) begin
        ring_normal <= ring_release;
    end

    // Samples taken at the port since core reset, as SNAP_START counts them
    longint port_count = 0;

    always @(posedge clk) begin
        if (!core_release) begin
            port_count <= 0;
        end else if (smp_valid) begin
            port_count <= port_count + 1;
        end
    end

    // Vectors
    logic [8:0]  sample_words [0:SNAPSHOT_SAMPLES-1];
    logic [8:0]  other_samples [0:SNAPSHOT_SAMPLES-1];
    logic [32:0] setup_words [0:MAX_SETUP_WORDS-1];
    logic [72:0] beat_words [0:MAX_BEATS-1];
    logic [2:0]  replica_codes [0:SNAPSHOT_SAMPLES-1];
    logic [2:0]  other_replica [0:SNAPSHOT_SAMPLES-1];

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    // Loads NAME's set-up at setup_base and its beats at beat_base; samples go to sample_words or other_samples
    task automatic load_case(string name, int setup_base, int beat_base, bit into_other, output int beat_count);
        string base;
        int words;
        base = {"tests/cases/", name};
        if (!file_exists({base, ".samples.hex"}) || !file_exists({base, ".setup.hex"}) || !file_exists({base, ".expect.hex"})
            || !file_exists({base, ".replica.hex"})) begin
            $display("BENCH FAIL vectors of case %s are missing in tests/cases", name);
            $fatal(1, "BENCH FAIL missing vectors");
        end
        if (into_other) begin
            for (int n = 0; n < SNAPSHOT_SAMPLES; n++) other_samples[n] = 9'h100;
            for (int n = 0; n < SNAPSHOT_SAMPLES; n++) other_replica[n] = 3'h4;
            $readmemh({base, ".samples.hex"}, other_samples);
            $readmemh({base, ".replica.hex"}, other_replica);
        end else begin
            for (int n = 0; n < SNAPSHOT_SAMPLES; n++) sample_words[n] = 9'h100;
            for (int n = 0; n < SNAPSHOT_SAMPLES; n++) replica_codes[n] = 3'h4;
            $readmemh({base, ".samples.hex"}, sample_words);
            $readmemh({base, ".replica.hex"}, replica_codes);
        end
        // Words that the files leave alone keep bit 32 or bit 72 set, which no vector has
        for (int n = setup_base; n < MAX_SETUP_WORDS; n++) setup_words[n] = {1'b1, 32'h0};
        for (int n = beat_base; n < MAX_BEATS; n++) beat_words[n] = {1'b1, 72'h0};
        $readmemh({base, ".setup.hex"}, setup_words, setup_base);
        $readmemh({base, ".expect.hex"}, beat_words, beat_base);
        for (int n = 0; n < SNAPSHOT_SAMPLES; n++) begin
            if ((into_other ? other_samples[n][8] : sample_words[n][8]) !== 1'b0) begin
                $display("BENCH FAIL %s.samples.hex holds fewer than %0d samples", name, SNAPSHOT_SAMPLES);
                $fatal(1, "BENCH FAIL short vectors");
            end
            if ((into_other ? other_replica[n] : replica_codes[n]) > 3'd2) begin
                $display("BENCH FAIL %s.replica.hex holds fewer than %0d codes", name, SNAPSHOT_SAMPLES);
                $fatal(1, "BENCH FAIL short vectors");
            end
        end
        words = 0;
        while (setup_base + words < MAX_SETUP_WORDS && setup_words[setup_base + words][32] == 1'b0) words++;
        if (words < 5) begin
            $display("BENCH FAIL %s.setup.hex holds %0d words, expected 5", name, words);
            $fatal(1, "BENCH FAIL short vectors");
        end
        beat_count = 0;
        while (beat_base + beat_count < MAX_BEATS && beat_words[beat_base + beat_count][72] == 1'b0) beat_count++;
        for (int n = 0; n < beat_count; n++) begin
            if (beat_words[beat_base + n][7:0] != 8'(n % 4) || beat_words[beat_base + n][55] != 1'b0) begin
                fail($sformatf("%s.expect.hex beat %0d is malformed (%h)", name, n, beat_words[beat_base + n][71:0]));
            end
        end
        vector_lanes = int'(setup_words[setup_base + 4][31:0]);
        $display("vectors %s: %0d beats, LANES %0d, search size 0x%06h", name, beat_count, vector_lanes, setup_words[setup_base + 3][23:0]);
    endtask

    // Tags in the vectors follow the bench's own count of snapshots
    function automatic void check_vector_tags(int beat_base, int beat_count, logic [7:0] tag);
        for (int n = 0; n < beat_count; n++) begin
            if (beat_words[beat_base + n][71:64] != tag) begin
                fail($sformatf("vector beat %0d carries tag %0d, the run makes tag %0d", n, beat_words[beat_base + n][71:64], tag));
                return;
            end
        end
    endfunction

    function automatic logic [7:0] junk_value(longint n);
        logic [15:0] mixed;
        mixed = 16'(n * 40503 + 7);
        return mixed[13:6] ^ mixed[7:0];
    endfunction

    // Sample port drive, on falling edges
    task automatic put_sample(bit valid, logic [7:0] value);
        @(negedge clk);
        smp_valid = valid;
        {smp_q, smp_i} = valid ? value : 8'h96;
    endtask

    task automatic wait_cycle(longint target);
        while (cycle < target) @(posedge clk);
    endtask

    // Snapshot samples one per cycle, with an optional gap before sample gap_at; returns the edge of the last one
    task automatic feed_snapshot(int gap_at, int gap_length, output longint last_edge);
        for (int n = 0; n < SNAPSHOT_SAMPLES; n++) begin
            if (n == gap_at) begin
                repeat (gap_length) put_sample(1'b0, 8'h00);
            end
            put_sample(1'b1, sample_words[n][7:0]);
        end
        put_sample(1'b0, 8'h00);
        last_edge = cycle;
    endtask

    task automatic feed_junk(int count, int spacing);
        for (int n = 0; n < count; n++) begin
            put_sample(1'b1, junk_value(n + 1000));
            repeat (spacing - 1) put_sample(1'b0, 8'h00);
        end
        put_sample(1'b0, 8'h00);
    endtask

    task automatic feed_junk_until(longint end_cycle, int spacing);
        longint n;
        n = 0;
        while (cycle < end_cycle) begin
            put_sample(1'b1, junk_value(n + 5000));
            repeat (spacing - 1) put_sample(1'b0, 8'h00);
            n++;
        end
        put_sample(1'b0, 8'h00);
    endtask

    // Continuous stream, one sample a cycle until stream_stop
    bit     stream_stop = 1'b0;
    longint stream_first_edge = 0;
    longint stream_first_count = 0;

    task automatic stream_samples();
        longint n;
        n = 0;
        @(negedge clk);
        stream_first_edge = cycle + 1;
        stream_first_count = port_count;
        while (!stream_stop) begin
            smp_valid = 1'b1;
            {smp_q, smp_i} = junk_value(n);
            n++;
            @(negedge clk);
        end
        smp_valid = 1'b0;
    endtask

    // Core reset, asserted and released on falling edges of clk
    task automatic core_reset_assert();
        @(negedge clk);
        rst_n = 1'b0;
        snap_valid_model = 1'b0;
        tag_model = 8'd0;
        snap_start_model = 0;
    endtask

    // Releases the core reset and drives a sample in every cycle from the release on, stream_count in all
    task automatic core_reset_release(int stream_count);
        @(negedge clk);
        rst_n = 1'b1;
        for (int n = 0; n < stream_count; n++) begin
            smp_valid = 1'b1;
            {smp_q, smp_i} = junk_value(n + 300);
            @(negedge clk);
        end
        smp_valid = 1'b0;
    endtask

    // Report expectations: one entry per burst of four beats
    localparam int BURST_EXACT = 0;
    localparam int BURST_WINDOW = 1;
    localparam int BURST_FOLLOW = 2;

    longint     burst_cycle [0:MAX_BURSTS-1];
    longint     burst_low [0:MAX_BURSTS-1];
    longint     burst_high [0:MAX_BURSTS-1];
    int         burst_mode [0:MAX_BURSTS-1];
    bit         burst_optional [0:MAX_BURSTS-1];
    int         burst_beat [0:MAX_BURSTS-1];
    logic [7:0] burst_tag [0:MAX_BURSTS-1];
    longint     burst_seen [0:MAX_BURSTS-1];
    longint     burst_last_seen [0:MAX_BURSTS-1];
    bit         burst_cut_ok [0:MAX_BURSTS-1];
    int         burst_cut_beats [0:MAX_BURSTS-1];
    int         burst_count = 0;
    int         burst_head = 0;
    int         beat_position = 0;
    bit         burst_unexpected = 1'b0;
    int         beats_checked = 0;

    function automatic void expect_burst(int mode, longint at, longint high, bit optional, int beat, logic [7:0] tag);
        if (burst_count >= MAX_BURSTS) begin
            fail("too many expected bursts");
            return;
        end
        burst_mode[burst_count] = mode;
        burst_cycle[burst_count] = (mode == BURST_EXACT) ? at : -1;
        burst_low[burst_count] = at;
        burst_high[burst_count] = high;
        burst_optional[burst_count] = optional;
        burst_beat[burst_count] = beat;
        burst_tag[burst_count] = tag;
        burst_seen[burst_count] = -1;
        burst_last_seen[burst_count] = -1;
        burst_cut_ok[burst_count] = 1'b0;
        burst_cut_beats[burst_count] = 0;
        burst_count++;
    endfunction

    function automatic void resolve_burst(int index);
        if (burst_mode[index] == BURST_FOLLOW && burst_cycle[index] < 0 && index > 0 && burst_seen[index - 1] >= 0) begin
            burst_cycle[index] = burst_seen[index - 1] + PASS_CYCLES;
        end
    endfunction

    function automatic void compare_beat(int index, int rank);
        logic [71:0] word;
        logic [14:0] delay;
        logic [7:0]  bin;
        logic [31:0] metric;
        word = beat_words[burst_beat[index] + rank][71:0];
        delay = word[54:40];
        bin = word[63:56];
        metric = word[39:8];
        if (rpt_rank !== 2'(rank) || rpt_last !== (rank == 3) || rpt_tag !== burst_tag[index]
            || rpt_delay !== delay || rpt_bin !== bin || rpt_metric !== metric) begin
            fail($sformatf("report burst %0d rank %0d: seen rank %0d last %0d delay %0d bin %0d metric %0d tag %0d, expected rank %0d last %0d delay %0d bin %0d metric %0d tag %0d",
                           index, rank, rpt_rank, rpt_last, rpt_delay, rpt_bin, rpt_metric, rpt_tag,
                           rank, rank == 3, delay, bin, metric, burst_tag[index]));
        end
        beats_checked++;
    endfunction

    function automatic void report_monitor();
        if (rpt_valid !== 1'b1) begin
            if (rpt_valid !== 1'b0 || rpt_rank !== 2'd0 || rpt_delay !== 15'd0 || rpt_bin !== 8'd0 || rpt_metric !== 32'd0 || rpt_tag !== 8'd0 || rpt_last !== 1'b0) begin
                fail($sformatf("rpt_ fields not 0 while rpt_valid is 0: valid %b rank %0d delay %0d bin %0d metric %0d tag %0d last %b",
                               rpt_valid, rpt_rank, rpt_delay, rpt_bin, rpt_metric, rpt_tag, rpt_last));
            end
            idle_cycles_checked++;
            if (beat_position != 0) begin
                if (burst_unexpected || !burst_cut_ok[burst_head]) begin
                    fail($sformatf("report burst cut after %0d beats", beat_position));
                end else begin
                    burst_cut_beats[burst_head] = beat_position;
                end
                if (!burst_unexpected) burst_head++;
                beat_position = 0;
            end
            if (burst_head < burst_count) begin
                resolve_burst(burst_head);
                if (burst_mode[burst_head] == BURST_WINDOW) begin
                    if (cycle > burst_high[burst_head]) begin
                        fail($sformatf("no report burst %0d by cycle %0d", burst_head, burst_high[burst_head]));
                        burst_head++;
                    end
                end else if (burst_cycle[burst_head] >= 0 && cycle >= burst_cycle[burst_head]) begin
                    if (!burst_optional[burst_head]) begin
                        fail($sformatf("report burst %0d missing, rank 0 expected at cycle %0d", burst_head, burst_cycle[burst_head]));
                    end
                    burst_head++;
                end
            end
        end else begin
            if (beat_position == 0) begin
                burst_unexpected = 1'b0;
                if (burst_head >= burst_count) begin
                    fail($sformatf("unexpected report burst: rank %0d delay %0d bin %0d metric %0d tag %0d", rpt_rank, rpt_delay, rpt_bin, rpt_metric, rpt_tag));
                    burst_unexpected = 1'b1;
                end else begin
                    resolve_burst(burst_head);
                    if (burst_mode[burst_head] == BURST_WINDOW) begin
                        if (cycle < burst_low[burst_head] || cycle > burst_high[burst_head]) begin
                            fail($sformatf("report burst %0d at cycle %0d, outside %0d to %0d", burst_head, cycle, burst_low[burst_head], burst_high[burst_head]));
                        end
                    end else if (cycle != burst_cycle[burst_head]) begin
                        fail($sformatf("report burst %0d starts at cycle %0d, expected %0d", burst_head, cycle, burst_cycle[burst_head]));
                    end
                    burst_seen[burst_head] = cycle;
                end
            end
            if (!burst_unexpected) compare_beat(burst_head, beat_position);
            beat_position++;
            if (beat_position == 4) begin
                if (!burst_unexpected) begin
                    burst_last_seen[burst_head] = cycle;
                    burst_head++;
                end
                beat_position = 0;
            end
        end
    endfunction

    always @(posedge sample_tick) begin
        if (core_checks_on) report_monitor();
    end

    task automatic wait_bursts_done();
        while (burst_head < burst_count || beat_position != 0) @(posedge clk);
    endtask

    // Report port order: ranks 0 to 3 on consecutive cycles, rpt_last on the fourth beat only, and no beat at
    // an edge where the reset model holds the core in reset. A burst may only be cut by a core reset.
    int port_beat = 0;
    bit reset_model_at_edge = 1'b0;
    int bursts_cut = 0;

    always @(posedge clk) reset_model_at_edge = core_release !== 1'b1;

    function automatic void report_order_monitor();
        if (rpt_valid === 1'b1) begin
            if (reset_model_at_edge) fail($sformatf("report beat rank %0d registered at an edge in core reset", rpt_rank));
            if (int'(rpt_rank) != port_beat) fail($sformatf("beat %0d of a report burst has rank %0d", port_beat, rpt_rank));
            if (rpt_last !== (port_beat == 3)) fail($sformatf("rpt_last %b on beat %0d of a report burst (rank %0d)", rpt_last, port_beat, rpt_rank));
            port_beat++;
        end else begin
            if (port_beat != 0 && port_beat != 4) begin
                bursts_cut++;
                if (!reset_model_at_edge) fail($sformatf("report burst cut after %0d beats without a core reset", port_beat));
            end
            port_beat = 0;
        end
    endfunction

    always @(posedge sample_tick) begin
        if (core_checks_on) report_order_monitor();
    end

    // Expectations that tb/rime_acq_probes.sv checks against the design's internal signals on the RTL

    // Preload plan of each search; other selects the replica of the case loaded into other_samples
    localparam int MAX_PLANS = 16;
    bit          plan_other [0:MAX_PLANS-1];
    logic [31:0] plan_size [0:MAX_PLANS-1];
    int          plans_opened = 0;
    int          plans_closed = 0;

    function automatic void check_preloads_done();
        if (plans_closed < plans_opened) plans_closed++;
    endfunction

    function automatic void expect_preloads(bit other, logic [31:0] size);
        check_preloads_done();
        if (plans_opened == MAX_PLANS) begin
            fail("too many preload plans");
            return;
        end
        plan_other[plans_opened] = other;
        plan_size[plans_opened] = size;
        plans_opened++;
    endfunction

    // Last CONTROL write that starts a command, for the crossing latencies
    real control_write_time = -1.0;

    // Edge of the last report beat of the SEARCH in search_prn, where core BUSY must fall
    longint busy_fall_expected = -1;

    // Ring edge at which the bench expects a refusal's error bits to be set
    longint refusal_predicted = -1;

    // Short core reset after a take: the predicted take edge, the offset and the ERR_DROPPED read afterwards
    longint take_predicted = -1;
    int     take_reset_offset = -1;
    bit     take_reset_dropped = 1'b0;
    int     take_reset_trials = 0;

    // Edges after a reset in which the core must stay idle
    longint quiet_from = -1;
    longint quiet_until = -1;

    bit run_closing = 1'b0;
    // Ring drive: bytes change on falling edges of ring_clk; ring_kind tells the monitor what leaves the node
    logic [7:0] frame_bytes [0:15];
    int         frame_kinds [0:15];
    logic [2:0] ring_kind = 3'd0;
    logic [7:0] read_bytes [0:3];
    longint     last_frame_edge = 0;
    longint     write_edge = 0;
    real        write_time = 0.0;

    task automatic ring_next();
        @(negedge ring_clk);
    endtask

    function automatic void ring_put(bit valid, logic [7:0] data, int kind);
        ring_in_valid = valid;
        ring_in_data = valid ? data : (8'h5A ^ 8'(ring_cycle));
        ring_kind = 3'(kind);
    endfunction

    // Sends count consecutive valid bytes of frame_bytes; byte 0 goes out at the falling edge where ring_cycle == start
    task automatic ring_send(int count, longint start, bit idle_after);
        ring_next();
        if (start >= 0) begin
            if (ring_cycle > start) fail($sformatf("ring frame planned for ring cycle %0d, now %0d", start, ring_cycle));
            while (ring_cycle < start) ring_next();
        end
        for (int n = 0; n < count; n++) begin
            if (n > 0) ring_next();
            ring_put(1'b1, frame_bytes[n], frame_kinds[n]);
        end
        last_frame_edge = ring_cycle + 1;
        if (idle_after) begin
            ring_next();
            ring_put(1'b0, 8'h00, 0);
        end
    endtask

    task automatic ring_idle(int count);
        repeat (count) begin
            ring_next();
            ring_put(1'b0, 8'h00, 0);
        end
    endtask

    function automatic void frame_header(logic [7:0] node, logic [7:0] command, logic [31:0] data);
        frame_bytes[0] = node;
        frame_bytes[1] = command;
        for (int n = 0; n < 4; n++) frame_bytes[2 + n] = data[8 * n +: 8];
        for (int n = 0; n < 16; n++) frame_kinds[n] = 0;
    endfunction

    // d3 of the write is taken at ring edge d3_edge, or as soon as possible when d3_edge < 0
    task automatic ring_write_at(logic [6:0] address, logic [31:0] data, longint d3_edge);
        frame_header(NODE_ID, {1'b1, address}, data);
        ring_send(6, d3_edge < 0 ? -1 : d3_edge - 6, 1'b1);
        write_edge = last_frame_edge;
        write_time = ring_edge_time(last_frame_edge);
        if (address == REG_CONTROL && data[1:0] != CMD_CLEAR[1:0] && !clk_hold) control_write_time = write_time;
    endtask

    task automatic ring_write(logic [6:0] address, logic [31:0] data);
        ring_write_at(address, data, -1);
    endtask

    task automatic ring_read(logic [6:0] address, output logic [31:0] data);
        frame_header(NODE_ID, {1'b0, address}, 32'h3CA5_69F0);
        for (int n = 0; n < 4; n++) frame_kinds[2 + n] = n + 1;
        ring_send(6, -1, 1'b1);
        data = {read_bytes[3], read_bytes[2], read_bytes[1], read_bytes[0]};
    endtask

    // Ring output: one cycle behind the input, data bytes of our reads replaced, quiet in ring reset
    always @(posedge ring_tick) begin
        if (ring_checks_on) begin
            if (!ring_normal) begin
                if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00) begin
                    fail($sformatf("ring_out not quiet in ring reset: valid %b data %h", ring_out_valid, ring_out_data));
                end
            end else if (ring_kind != 3'd0) begin
                if (ring_out_valid !== 1'b1) fail("read data byte left the node without ring_out_valid");
                read_bytes[ring_kind - 1] = ring_out_data;
            end else begin
                if (ring_out_valid !== ring_in_valid || ring_out_data !== (ring_in_valid ? ring_in_data : 8'h00)) begin
                    fail($sformatf("ring_out valid %b data %h, expected valid %b data %h from the cycle before",
                                   ring_out_valid, ring_out_data, ring_in_valid, ring_in_valid ? ring_in_data : 8'h00));
                end
            end
            ring_bytes_checked++;
        end
    end

    // Register model
    logic [31:0] register_model [0:7];
    logic [5:0]  error_model = 6'd0;
    logic [5:0]  error_unknown = 6'd0;
    bit          snap_valid_model = 1'b0;
    logic [7:0]  tag_model = 8'd0;
    longint      snap_start_model = 0;
    logic [31:0] last_status = 32'd0;

    function automatic logic [31:0] register_mask(logic [6:0] address);
        case (address)
            REG_CODE_INIT:   return 32'h07FF_FFFF;
            REG_DOP_START:   return 32'hFFFF_FFFF;
            REG_DOP_STEP:    return 32'hFFFF_FFFF;
            REG_SEARCH_SIZE: return 32'h00FF_FFFF;
            default:         return 32'h0000_0000;
        endcase
    endfunction

    task automatic check_register(logic [6:0] address, logic [31:0] expected, string what);
        logic [31:0] value;
        ring_read(address, value);
        register_checks++;
        if (value !== expected) fail($sformatf("%s: register %0d reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    task automatic write_register(logic [6:0] address, logic [31:0] data);
        ring_write(address, data);
        register_model[address] = data & register_mask(address);
    endtask

    task automatic check_setup_registers(string what);
        for (int address = 3; address <= 6; address++) begin
            check_register(7'(address), register_model[address], what);
        end
    endtask

    task automatic write_setup(logic [31:0] code_init, logic [31:0] dop_start, logic [31:0] dop_step, logic [31:0] search_size);
        write_register(REG_CODE_INIT, code_init);
        write_register(REG_DOP_START, dop_start);
        write_register(REG_DOP_STEP, dop_step);
        write_register(REG_SEARCH_SIZE, search_size);
        check_setup_registers("set-up read back");
    endtask

    function automatic logic [31:0] search_size(int bin_count, int pass_first, int pass_count);
        return {8'd0, 8'(pass_count), 8'(pass_first), 8'(bin_count)};
    endfunction

    // CONTROL write whose request is left to cross on its own (held pending, or refused at the ring)
    task automatic command_no_wait(logic [31:0] code);
        ring_write(REG_CONTROL, code);
        ring_idle(4);
    endtask

    // CONTROL write, then STATUS until the request has been acknowledged
    int pending_reads_max = 0;

    // PENDING falls 7 to 12 ring cycles after the core's take, which comes a ring cycle after d3. So a
    // STATUS read whose command byte is taken within 8 ring edges of d3 must still show it.
    localparam int PENDING_EARLIEST = 9;
    longint pending_from_edge = -1;

    task automatic command(logic [31:0] code);
        command_no_wait(code);
        if (code[1:0] != CMD_CLEAR[1:0]) pending_from_edge = write_edge;
        wait_not_pending();
    endtask

    task automatic wait_not_pending();
        logic [31:0] status;
        int count;
        longint sample_edge;
        count = 0;
        do begin
            ring_read(REG_STATUS, status);
            sample_edge = last_frame_edge - 4;
            if (pending_from_edge >= 0 && !status[5] && sample_edge - pending_from_edge < PENDING_EARLIEST) begin
                fail($sformatf("PENDING read 0 at ring edge %0d, %0d edges after d3 of the command", sample_edge, sample_edge - pending_from_edge));
            end
            pending_from_edge = -1;
            count++;
        end while (status[5] && count < 12);
        if (status[5]) fail($sformatf("PENDING still 1 after %0d STATUS reads", count));
        if (count > pending_reads_max) pending_reads_max = count;
    endtask

    function automatic string phase_name(int phase);
        case (phase)
            0: return "idle";
            1: return "capture";
            2: return "code load";
            default: return "search";
        endcase
    endfunction

    // STATUS against expectations: busy, phase, pending, core_ready as given (ANY skips); snapshot, tag and errors from the model
    task automatic check_status(string where, int busy, int phase, int pending, int core_ready);
        logic [31:0] status;
        logic [5:0]  errors;
        ring_read(REG_STATUS, status);
        last_status = status;
        status_checks++;
        errors = status[21:16];
        if (busy != ANY && status[0] != busy[0]) fail($sformatf("%s: BUSY %0d, expected %0d (STATUS 0x%08h)", where, status[0], busy, status));
        if (phase != ANY && int'(status[2:1]) != phase) begin
            fail($sformatf("%s: PHASE %0d (%s), expected %0d (%s)", where, status[2:1], phase_name(status[2:1]), phase, phase_name(phase)));
        end
        if (core_ready != ANY && status[3] != core_ready[0]) fail($sformatf("%s: CORE_READY %0d, expected %0d", where, status[3], core_ready));
        if (status[4] != snap_valid_model) fail($sformatf("%s: SNAP_VALID %0d, expected %0d", where, status[4], snap_valid_model));
        if (pending != ANY && status[5] != pending[0]) fail($sformatf("%s: PENDING %0d, expected %0d", where, status[5], pending));
        if (status[15:8] != tag_model) fail($sformatf("%s: TAG %0d, expected %0d", where, status[15:8], tag_model));
        if ((errors & ~error_unknown) != (error_model & ~error_unknown)) begin
            fail($sformatf("%s: errors [DROPPED NOT_READY PENDING SIZE NO_SNAPSHOT BUSY] = %06b, expected %06b", where, errors, error_model));
        end
        if (status[7:6] != 2'b00 || status[31:22] != 10'd0) fail($sformatf("%s: unused STATUS bits set (0x%08h)", where, status));
    endtask

    task automatic clear_errors();
        command_no_wait(CMD_CLEAR);
        error_model = 6'd0;
        error_unknown = 6'd0;
    endtask

    task automatic wait_phase(int phase, int reads, string where);
        logic [31:0] status;
        int count;
        count = 0;
        do begin
            ring_read(REG_STATUS, status);
            count++;
        end while (int'(status[2:1]) != phase && count < reads);
        if (int'(status[2:1]) != phase) fail($sformatf("%s: PHASE still %0d after %0d reads, waiting for %0d", where, status[2:1], count, phase));
        last_status = status;
    endtask

    // CORE_READY reads 1 at the earliest 3.5 ring cycles after a core reset ends, once the ring has seen
    // core_ready rise and has dropped its acknowledge of the low
    localparam real READY_EARLIEST = 3.5 * RING_PERIOD;
    real core_reset_end_time = -1.0;

    always @(posedge rst_n) core_reset_end_time = $realtime;

    task automatic wait_core_ready(int reads, string where);
        logic [31:0] status;
        int count;
        real sample_time;
        count = 0;
        do begin
            ring_read(REG_STATUS, status);
            sample_time = ring_edge_time(last_frame_edge - 4);
            if (status[3] == 1'b1 && core_reset_end_time >= 0.0 && sample_time - core_reset_end_time < READY_EARLIEST) begin
                fail($sformatf("%s: CORE_READY read 1 %0.2f ring cycles after the core reset ended", where,
                               (sample_time - core_reset_end_time) / RING_PERIOD));
            end
            count++;
        end while (status[3] != 1'b1 && count < reads);
        if (status[3] != 1'b1) fail($sformatf("%s: CORE_READY still 0 after %0d reads", where, count));
        last_status = status;
    endtask

    task automatic check_snap_start(string where);
        logic [31:0] value;
        ring_read(REG_SNAP_START, value);
        register_checks++;
        if (value != 32'(snap_start_model)) fail($sformatf("%s: SNAP_START %0d, expected %0d", where, value, snap_start_model));
    endtask

    // Reset both domains, wait for the core, check the ID and defaults
    task automatic start_up();
        logic [31:0] id;
        stage = "start-up";
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        smp_valid = 1'b0;
        smp_i = 4'd0;
        smp_q = 4'd0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 17'd0;
        for (int n = 0; n < 8; n++) register_model[n] = 32'd0;
        #0.2;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        core_checks_on = 1'b1;
        ring_checks_on = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        ring_next();
        ring_next();
        ring_rst_n = 1'b1;
        ring_idle(4);
        wait_core_ready(20, "start-up");

        ring_read(REG_ID, id);
        register_checks++;
        lanes = int'(id[23:16]);
        max_passes = (SNAPSHOT_SAMPLES + lanes - 1) / lanes;
        if (id[15:0] != BLOCK_ID || id[31:24] != 8'd0) fail($sformatf("ID reads 0x%08h, expected 0x00%02h4C32", id, id[23:16]));
        if (lanes != 96 && lanes != 112 && lanes != 128) fail($sformatf("ID gives LANES %0d, not 96, 112 or 128", lanes));
        if (vector_lanes != 0 && lanes != vector_lanes) fail($sformatf("ID gives LANES %0d, the vectors were made for %0d", lanes, vector_lanes));
        $display("start-up: ID 0x%08h, LANES %0d, %0d passes a bin", id, lanes, max_passes);

        check_status("after reset", 0, PHASE_IDLE, 0, 1);
        check_snap_start("after reset");
        check_setup_registers("defaults after reset");
    endtask

    task automatic print_summary();
        $display("checks: %0d report beats, %0d idle report cycles, %0d STATUS reads, %0d register reads, %0d ring bytes",
                 beats_checked, idle_cycles_checked, status_checks, register_checks, ring_bytes_checked);
        $display("handshake: PENDING cleared within %0d STATUS reads after every command", pending_reads_max);
        $display("checks: %0d report bursts cut by a core reset", bursts_cut);
    endtask

    // Pass k's last read address and its first report beat, for an ACQUIRE whose last sample was taken at last_sample
    function automatic longint pass_last_read(longint last_sample, int k);
        return last_sample + START_WAIT + longint'(PASS_CYCLES) * k + SNAPSHOT_SAMPLES - 1;
    endfunction

    function automatic longint first_beat(longint last_sample, int k);
        return pass_last_read(last_sample, k) + lanes + REPORT_OFFSET;
    endfunction

    // ACQUIRE of sample_words with the set-up already written; expects every pass's burst from beat_base on
    task automatic acquire_known(int passes, int beat_base, bit status_over_time, output longint last_sample);
        longint capture_start;
        stage = "ACQUIRE";
        command(CMD_ACQUIRE);
        snap_valid_model = 1'b0;
        wait_phase(PHASE_CAPTURE, 10, "ACQUIRE taken");
        check_status("capture started", 1, PHASE_CAPTURE, 0, 1);
        capture_start = cycle;
        snap_start_model = port_count;
        fork
            feed_snapshot(-1, 0, last_sample);
            begin
                if (status_over_time) begin
                    wait_cycle(capture_start + 8000);
                    check_status("mid-capture", 1, PHASE_CAPTURE, 0, 1);
                end
            end
        join
        snap_valid_model = 1'b1;
        tag_model = tag_model + 8'd1;
        for (int k = 0; k < passes; k++) begin
            expect_burst(BURST_EXACT, first_beat(last_sample, k), 0, 1'b0, beat_base + 4 * k, tag_model);
        end
    endtask

    // Figures from the report timing seen at the ports
    task automatic print_figures(longint last_sample, int first_burst, int passes);
        longint spacing;
        longint latency;
        longint pass_end;
        spacing = burst_seen[first_burst + 1] - burst_seen[first_burst];
        for (int k = 0; k < passes; k++) begin
            if (burst_seen[first_burst + k] < 0 || burst_last_seen[first_burst + k] < 0) begin
                fail("figures need every burst");
                return;
            end
            if (k > 0 && burst_seen[first_burst + k] - burst_seen[first_burst + k - 1] != spacing) fail("passes are not evenly spaced");
        end
        for (int k = 0; k < passes; k++) begin
            pass_end = pass_last_read(last_sample, 0) + (burst_seen[first_burst + k] - burst_seen[first_burst]);
            if (k == 0) latency = burst_last_seen[first_burst] - pass_end;
            if (burst_last_seen[first_burst + k] - pass_end != latency) fail("report latency differs between passes");
        end
        if (spacing > PASS_CYCLES) fail($sformatf("pass_cycles %0d above %0d", spacing, PASS_CYCLES));
        if (latency > 200) fail($sformatf("report_latency %0d above 200", latency));
        $display("FIGURE pass_cycles %0d", spacing);
        $display("FIGURE report_latency %0d", latency);
    endtask

    // Workload, edges and zeros: one ACQUIRE over the vectors' full set-up
    task automatic test_vector_case(string name, bit with_figures);
        int beats;
        int bin_count;
        int pass_first;
        int pass_count;
        int passes;
        longint last_sample;
        longint final_beat;

        load_case(name, 0, 0, 1'b0, beats);
        bin_count = int'(setup_words[3][7:0]);
        pass_first = int'(setup_words[3][15:8]);
        pass_count = int'(setup_words[3][23:16]);
        passes = bin_count * pass_count;
        arm_watchdog(longint'(passes + 3) * PASS_CYCLES * 3);
        start_up();
        check_vector_tags(0, beats, 8'd1);
        if (beats != 4 * passes) fail($sformatf("%s.expect.hex has %0d beats, the set-up makes %0d passes", name, beats, passes));

        stage = "set-up";
        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], setup_words[3][31:0]);
        check_status("idle with set-up", 0, PHASE_IDLE, 0, 1);

        // Samples ahead of the snapshot only count in SNAP_START
        feed_junk(37, 3);
        expect_preloads(1'b0, setup_words[3][31:0]);
        acquire_known(passes, 0, 1'b1, last_sample);
        $display("%s: snapshot complete at cycle %0d, %0d passes over %0d bins from pass %0d", name, last_sample, passes, bin_count, pass_first);

        stage = "search";
        final_beat = first_beat(last_sample, passes - 1) + 3;
        fork
            feed_junk_until(final_beat + 100, 5);
            begin
                for (int k = 0; k < passes; k++) begin
                    wait_cycle(pass_last_read(last_sample, k) - 10000);
                    check_status($sformatf("mid-pass %0d", k), 1, PHASE_SEARCH, 0, 1);
                end
                wait_cycle(final_beat - 450);
                check_status("before the last report", 1, PHASE_SEARCH, 0, 1);
            end
        join
        wait_bursts_done();
        check_preloads_done();
        wait_cycle(final_beat + 200);
        check_status("after the last report", 0, PHASE_IDLE, 0, 1);
        check_snap_start("after the search");
        check_setup_registers("set-up after the search");
        $display("%s: %0d report bursts at their cycles and with the model's content", name, burst_head);
        if (with_figures) print_figures(last_sample, 0, passes);
    endtask

    // Zero samples give the same four reports in every pass, so a long search can be followed for two
    // passes and then aborted. Six bins and 66 passes need bit 2 of the bin count and bit 6 of the pass count.
    task automatic cut_long_searches();
        logic [31:0] sizes [0:1];
        longint search_cycle;
        sizes[0] = search_size(6, 0, 1);
        sizes[1] = search_size(1, 0, 66);
        foreach (sizes[n]) begin
            stage = $sformatf("SEARCH of %0d bins of %0d passes", sizes[n][7:0], sizes[n][23:16]);
            arm_watchdog(4 * PASS_CYCLES * 3);
            write_register(REG_SEARCH_SIZE, sizes[n]);
            command(CMD_SEARCH);
            search_cycle = longint'($floor(clk_coordinate(write_time)));
            expect_burst(BURST_WINDOW, search_cycle, search_cycle + 2 * PASS_CYCLES, 1'b0, 0, tag_model);
            expect_burst(BURST_FOLLOW, 0, 0, 1'b0, 0, tag_model);
            wait_bursts_done();
            wait_cycle(burst_last_seen[burst_count - 1] + 2000);
            check_status("third pass", 1, PHASE_SEARCH, 0, 1);
            command(CMD_ABORT);
            check_status("ABORT in the third pass", 0, PHASE_IDLE, 0, 1);
        end
        $display("zeros: searches of 6 bins and of 66 passes still running in their third pass");
    endtask

    // ACQUIRE with PRN 1, then SEARCH of the same snapshot with PRN 2's set-up
    task automatic test_search_prn();
        int workload_beats;
        int beats;
        int passes;
        longint last_sample;
        longint search_cycle;
        logic [31:0] status;

        load_case("workload", 0, 0, 1'b0, workload_beats);
        load_case("search_prn", 8, 512, 1'b1, beats);
        passes = int'(setup_words[11][7:0]) * int'(setup_words[11][23:16]);
        arm_watchdog(longint'(passes + 5) * PASS_CYCLES * 3);
        for (int n = 0; n < SNAPSHOT_SAMPLES; n++) begin
            if (other_samples[n] != sample_words[n]) begin
                fail($sformatf("search_prn samples differ from the workload snapshot at sample %0d", n));
                break;
            end
        end
        if (setup_words[4][31:0] != setup_words[12][31:0]) fail("workload and search_prn vectors disagree on LANES");
        start_up();
        check_vector_tags(512, beats, 8'd1);
        if (beats != 4 * passes) fail($sformatf("search_prn.expect.hex has %0d beats, the set-up makes %0d passes", beats, passes));
        if (passes < 2) fail("search_prn needs two passes to show their spacing");

        stage = "ACQUIRE PRN 1";
        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], search_size(1, int'(setup_words[3][15:8]), 1));
        expect_preloads(1'b0, register_model[REG_SEARCH_SIZE]);
        acquire_known(1, 0, 1'b0, last_sample);
        wait_bursts_done();
        check_preloads_done();
        wait_cycle(burst_last_seen[0] + 200);
        check_status("ACQUIRE done", 0, PHASE_IDLE, 0, 1);

        stage = "SEARCH PRN 2";
        write_setup(setup_words[8][31:0], setup_words[9][31:0], setup_words[10][31:0], setup_words[11][31:0]);
        expect_preloads(1'b1, setup_words[11][31:0]);
        command(CMD_SEARCH);
        search_cycle = longint'($floor(clk_coordinate(write_time)));
        expect_burst(BURST_WINDOW, search_cycle, search_cycle + 3 * PASS_CYCLES + 20000, 1'b0, 512, tag_model);
        for (int k = 1; k < passes; k++) begin
            expect_burst(BURST_FOLLOW, 0, 0, 1'b0, 512 + 4 * k, tag_model);
        end
        ring_read(REG_STATUS, status);
        status_checks++;
        if (status[0] != 1'b1 || (int'(status[2:1]) != PHASE_CODE_LOAD && int'(status[2:1]) != PHASE_SEARCH)) begin
            fail($sformatf("SEARCH taken: STATUS 0x%08h, expected BUSY with code load or search", status));
        end

        // Commands while the SEARCH runs are refused, and its reports and preloads go on with its own set-up
        stage = "busy during SEARCH";
        wait_phase(PHASE_SEARCH, 400, "SEARCH running");
        write_setup(setup_words[0][31:0], ~setup_words[9][31:0], setup_words[10][31:0] + 32'd1049601, search_size(3, 0, 0));
        command(CMD_SEARCH);
        error_model[ERR_BUSY] = 1'b1;
        error_model[ERR_SIZE] = 1'b1;
        check_status("SEARCH with PASS_COUNT 0 while searching", 1, PHASE_SEARCH, 0, 1);
        clear_errors();
        command(CMD_ACQUIRE);
        error_model[ERR_BUSY] = 1'b1;
        error_model[ERR_SIZE] = 1'b1;
        check_status("ACQUIRE with PASS_COUNT 0 while searching", 1, PHASE_SEARCH, 0, 1);
        clear_errors();
        write_register(REG_SEARCH_SIZE, search_size(2, 0, 3));
        command(CMD_SEARCH);
        error_model[ERR_BUSY] = 1'b1;
        check_status("SEARCH while searching", 1, PHASE_SEARCH, 0, 1);
        clear_errors();
        command(CMD_ACQUIRE);
        error_model[ERR_BUSY] = 1'b1;
        check_status("ACQUIRE while searching", 1, PHASE_SEARCH, 0, 1);
        clear_errors();
        check_setup_registers("set-up written while searching");
        $display("search_prn: four commands refused as busy before report %0d of %0d of the SEARCH", burst_head - 1, passes);

        wait_bursts_done();
        check_preloads_done();
        // BUSY is registered 0 at the edge that registers the last beat, as the sequencer's drain count intends
        busy_fall_expected = burst_last_seen[burst_count - 1];
        wait_cycle(burst_last_seen[burst_count - 1] + 200);
        check_status("SEARCH done", 0, PHASE_IDLE, 0, 1);
        $display("search_prn: SEARCH's first report %0d cycles after the command, %0d passes spaced %0d cycles, beats match",
                 burst_seen[1] - search_cycle, passes, PASS_CYCLES);
    endtask

    // Last streamed ACQUIRE: ring edge of its d3 and the edge that took its first snapshot sample, which is its take
    longint reference_ring_edge = -1;
    longint reference_take_edge = -1;

    // ACQUIRE with a stream running from before the command; returns the write-to-first-sample latency in cycles
    task automatic acquire_streaming(output real latency, output longint last_sample, input longint abort_after);
        longint first_edge;
        longint acquire_edge;
        longint abort_edge;
        logic [31:0] snap_start;
        real write_coordinate;
        real abort_coordinate;

        stream_stop = 1'b0;
        fork
            stream_samples();
            begin
                repeat (40) @(posedge clk);
                command(CMD_ACQUIRE);
                acquire_edge = write_edge;
                write_coordinate = clk_coordinate(write_time);
                snap_valid_model = 1'b0;
                check_status("streaming capture", 1, PHASE_CAPTURE, ANY, 1);
                if (abort_after > 0) begin
                    // ABORT lands at write + abort_after cycles plus the same command latency as the ACQUIRE
                    abort_edge = acquire_edge + longint'($floor(real'(abort_after) * clk_period / RING_PERIOD + 0.5));
                    ring_write_at(REG_CONTROL, CMD_ABORT, abort_edge);
                    abort_coordinate = clk_coordinate(write_time);
                end
                wait_cycle(longint'(write_coordinate) + SNAPSHOT_SAMPLES + 800);
                stream_stop = 1'b1;
            end
        join
        snap_valid_model = 1'b1;
        tag_model = tag_model + 8'd1;
        ring_read(REG_SNAP_START, snap_start);
        register_checks++;
        snap_start_model = snap_start;
        first_edge = stream_first_edge + (longint'(snap_start) - stream_first_count);
        last_sample = first_edge + SNAPSHOT_SAMPLES - 1;
        latency = real'(first_edge) - write_coordinate;
        reference_ring_edge = acquire_edge;
        reference_take_edge = first_edge;
        if (latency <= 0.0 || latency > 1000.0) fail($sformatf("SNAP_START %0d puts the first snapshot sample %0.1f cycles after the ACQUIRE write", snap_start, latency));
        $display("ACQUIRE write to first snapshot sample: %0.1f cycles", latency);
        if (abort_after > 0) begin
            $display("ABORT expected about %0.1f cycles after the last snapshot sample", abort_coordinate + latency - real'(last_sample));
        end
    endtask

    // Ring edge at which a refusal sets its error bits, for a request already waiting when clk resumes. The
    // core takes it at the fourth clk edge, and the acknowledge needs two ring edges, the answer and the
    // refusal one more each.
    function automatic longint refusal_edge_after(real release_time);
        real take_time;
        take_time = release_time + 3.5 * clk_period;
        return longint'($floor((take_time - RING_ORIGIN) / RING_PERIOD)) + 2 + 3;
    endfunction

    // SEARCH without a snapshot held at the core, released release_before ring periods ahead of a CLEAR's d3
    task automatic clear_against_refusal(real release_before, output bit collided);
        longint clear_edge;
        longint refusal_edge;
        @(negedge clk);
        clk_hold = 1'b1;
        #2.0;
        ring_write(REG_CONTROL, CMD_SEARCH);
        clear_edge = write_edge + 12;
        refusal_edge = refusal_edge_after(ring_edge_time(clear_edge) - release_before * RING_PERIOD);
        refusal_predicted = refusal_edge;
        fork
            ring_write_at(REG_CONTROL, CMD_CLEAR, clear_edge);
            begin
                #(ring_edge_time(clear_edge) - release_before * RING_PERIOD - $realtime);
                clk_hold = 1'b0;
            end
        join
        ring_idle(4);
        wait_not_pending();
        collided = refusal_edge == clear_edge;
        error_model = 6'd0;
        error_model[ERR_NO_SNAPSHOT] = refusal_edge >= clear_edge;
        check_status($sformatf("refusal at ring edge %0d, CLEAR at %0d", refusal_edge, clear_edge), 0, PHASE_IDLE, 0, 1);
        clear_errors();
    endtask

    // Refused commands, each with its own error and no other effect
    task automatic test_refusals();
        int beats;
        int collisions;
        bit collided;
        longint last_sample;
        logic [31:0] good_size;
        logic [31:0] snap_start;

        load_case("workload", 0, 0, 1'b0, beats);
        arm_watchdog(200000);
        start_up();
        stage = "refusals set-up";
        good_size = search_size(1, 0, 1);
        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], good_size);

        stage = "SEARCH without snapshot";
        command(CMD_SEARCH);
        error_model[ERR_NO_SNAPSHOT] = 1'b1;
        check_status("SEARCH without snapshot", 0, PHASE_IDLE, 0, 1);
        check_setup_registers("after a refusal");
        clear_errors();
        check_status("CLEAR", 0, PHASE_IDLE, 0, 1);

        stage = "zero counts";
        write_register(REG_SEARCH_SIZE, search_size(0, 0, 1));
        command(CMD_ACQUIRE);
        error_model[ERR_SIZE] = 1'b1;
        check_status("ACQUIRE with BIN_COUNT 0", 0, PHASE_IDLE, 0, 1);
        clear_errors();
        command(CMD_SEARCH);
        error_model[ERR_SIZE] = 1'b1;
        error_model[ERR_NO_SNAPSHOT] = 1'b1;
        check_status("SEARCH with BIN_COUNT 0 and no snapshot", 0, PHASE_IDLE, 0, 1);
        clear_errors();
        write_register(REG_SEARCH_SIZE, search_size(1, 0, 0));
        command(CMD_ACQUIRE);
        error_model[ERR_SIZE] = 1'b1;
        check_status("ACQUIRE with PASS_COUNT 0", 0, PHASE_IDLE, 0, 1);
        clear_errors();

        stage = "passes beyond the snapshot";
        write_register(REG_SEARCH_SIZE, search_size(1, max_passes - 1, 2));
        command(CMD_ACQUIRE);
        error_model[ERR_SIZE] = 1'b1;
        check_status("PASS_FIRST + PASS_COUNT one beyond", 0, PHASE_IDLE, 0, 1);
        clear_errors();
        write_register(REG_SEARCH_SIZE, search_size(3, max_passes, 1));
        command(CMD_ACQUIRE);
        error_model[ERR_SIZE] = 1'b1;
        check_status("PASS_FIRST at the end", 0, PHASE_IDLE, 0, 1);
        clear_errors();
        write_register(REG_SEARCH_SIZE, search_size(1, 200, 100));
        command(CMD_ACQUIRE);
        error_model[ERR_SIZE] = 1'b1;
        check_status("PASS_FIRST + PASS_COUNT past 255", 0, PHASE_IDLE, 0, 1);
        clear_errors();
        write_register(REG_SEARCH_SIZE, search_size(255, 255, 255));
        command(CMD_ACQUIRE);
        error_model[ERR_SIZE] = 1'b1;
        check_status("all counts 255", 0, PHASE_IDLE, 0, 1);
        check_snap_start("after size refusals");
        clear_errors();

        // The last pass of a bin is accepted; commands meanwhile are refused as busy
        stage = "busy refusals";
        write_register(REG_SEARCH_SIZE, search_size(1, max_passes - 1, 1));
        command(CMD_ACQUIRE);
        snap_valid_model = 1'b0;
        check_status("last pass accepted", 1, PHASE_CAPTURE, 0, 1);
        snap_start_model = port_count;
        fork
            feed_snapshot(-1, 0, last_sample);
            begin
                repeat (1000) @(posedge clk);
                command(CMD_ACQUIRE);
                error_model[ERR_BUSY] = 1'b1;
                check_status("ACQUIRE while capturing", 1, PHASE_CAPTURE, 0, 1);
                command(CMD_SEARCH);
                error_model[ERR_NO_SNAPSHOT] = 1'b1;
                check_status("SEARCH while capturing", 1, PHASE_CAPTURE, 0, 1);
                clear_errors();
                check_setup_registers("during capture");
            end
        join
        snap_valid_model = 1'b1;
        tag_model = 8'd1;
        wait_cycle(last_sample + 300);
        check_status("capture complete", 1, ANY, 0, 1);
        command(CMD_ABORT);
        check_status("ABORT after capture", 0, PHASE_IDLE, 0, 1);
        check_snap_start("first snapshot");

        // ERR_NO_SNAPSHOT was cleared after the SEARCH while capturing, so a size refusal shows alone
        stage = "size refusal with a snapshot";
        write_register(REG_SEARCH_SIZE, search_size(1, 0, 0));
        command(CMD_SEARCH);
        error_model[ERR_SIZE] = 1'b1;
        check_status("SEARCH with PASS_COUNT 0 and a snapshot", 0, PHASE_IDLE, 0, 1);
        clear_errors();

        // ACQUIRE aborted half way leaves no snapshot to search
        stage = "aborted capture";
        write_register(REG_SEARCH_SIZE, good_size);
        command(CMD_ACQUIRE);
        snap_valid_model = 1'b0;
        check_status("second capture", 1, PHASE_CAPTURE, 0, 1);
        feed_junk(10000, 1);
        command(CMD_ABORT);
        check_status("capture aborted", 0, PHASE_IDLE, 0, 1);
        check_snap_start("after aborted capture");
        command(CMD_SEARCH);
        error_model[ERR_NO_SNAPSHOT] = 1'b1;
        check_status("SEARCH after aborted capture", 0, PHASE_IDLE, 0, 1);
        check_setup_registers("after aborted capture");
        clear_errors();

        // A request is held pending by stopping clk, so that the ring refuses what follows
        stage = "pending refusals";
        @(negedge clk);
        clk_hold = 1'b1;
        #2.0;
        command_no_wait(CMD_ACQUIRE);
        check_status("ACQUIRE pending", 0, PHASE_IDLE, 1, 1);
        command_no_wait(CMD_SEARCH);
        error_model[ERR_PENDING] = 1'b1;
        check_status("SEARCH while pending", 0, PHASE_IDLE, 1, 1);
        command_no_wait(CMD_ABORT);
        ring_write(REG_CODE_INIT, ~register_model[REG_CODE_INIT]);
        check_status("ABORT and set-up write while pending", 0, PHASE_IDLE, 1, 1);
        check_setup_registers("set-up write refused");
        clear_errors();
        check_status("CLEAR while pending", 0, PHASE_IDLE, 1, 1);
        ring_write(REG_SEARCH_SIZE, search_size(5, 1, 1));
        error_model[ERR_PENDING] = 1'b1;
        check_status("set-up write while pending", 0, PHASE_IDLE, 1, 1);
        check_setup_registers("second set-up write refused");
        clk_hold = 1'b0;
        wait_not_pending();
        snap_valid_model = 1'b0;
        check_status("pending ACQUIRE taken", 1, PHASE_CAPTURE, 0, 1);
        command(CMD_ABORT);
        check_status("ABORT", 0, PHASE_IDLE, 0, 1);
        clear_errors();

        // The refused SEARCH is held at the core until a planned time, so that its refusal reaches the ring
        // at the edge of a CLEAR for one of the release times
        stage = "CLEAR on the edge of a refusal";
        collisions = 0;
        for (int n = 0; n < 16; n++) begin
            clear_against_refusal(1.0 + 0.5 * real'(n), collided);
            collisions += collided;
        end
        if (collisions == 0) fail("no CLEAR met a refusal at its ring edge");
        $display("refusals: %0d of 16 CLEARs at the ring edge of a refusal left the new error set", collisions);
        check_status("final", 0, PHASE_IDLE, 0, 1);
        $display("refusals: no snapshot, zero counts, four size limits, busy, pending and aborted capture each refused alone");
    endtask

    // A CONTROL write whose d3 meets clk in the same phase as the reference's crosses in exactly as many
    // cycles (at 0.9775 ns every 391st ring edge, 8,000 cycles). Returns the first such ring edge whose take
    // comes at or after edge earliest, and that take.
    task automatic ring_edge_in_phase(longint earliest, output longint ring_edge, output longint take_edge);
        real origin;
        real offset;
        real error;
        if (reference_ring_edge < 0) fail("no streamed ACQUIRE to time the crossing by");
        origin = clk_coordinate(ring_edge_time(reference_ring_edge));
        ring_edge = reference_ring_edge;
        take_edge = reference_take_edge;
        while (take_edge < earliest) begin
            ring_edge++;
            offset = clk_coordinate(ring_edge_time(ring_edge)) - origin;
            error = offset - $floor(offset + 0.5);
            if (error > -1.0e-3 && error < 1.0e-3) take_edge = reference_take_edge + longint'($floor(offset + 0.5));
            if (ring_edge > reference_ring_edge + 100000) begin
                fail("no ring edge in phase with the reference");
                return;
            end
        end
    endtask

    // ACQUIRE of sample_words, with a gap in the feed that puts pass 0's rank 0 beat burst_after edges after
    // the take of an ABORT whose d3 is at ring edge abort_edge. A take at the rank 0 edge or later leaves the
    // burst whole and an earlier one cancels it, so the callers aim one edge clear of that boundary.
    task automatic acquire_for_abort(int burst_after, output longint burst_edge, output longint abort_edge, output longint last_sample);
        longint start_edge;
        longint earliest_burst;
        longint take_edge;
        longint gap;
        command(CMD_ACQUIRE);
        snap_valid_model = 1'b0;
        wait_phase(PHASE_CAPTURE, 10, "ACQUIRE taken");
        snap_start_model = port_count;
        @(negedge clk);
        start_edge = cycle + 2;
        earliest_burst = first_beat(start_edge + SNAPSHOT_SAMPLES - 1, 0);
        ring_edge_in_phase(earliest_burst - burst_after, abort_edge, take_edge);
        gap = take_edge + burst_after - earliest_burst;
        if (gap < 0 || gap > 20000) fail($sformatf("gap %0d out of range", gap));
        feed_snapshot(SNAPSHOT_SAMPLES / 2, int'(gap), last_sample);
        if (last_sample != start_edge + SNAPSHOT_SAMPLES - 1 + gap) fail($sformatf("last sample at edge %0d, planned %0d", last_sample, start_edge + SNAPSHOT_SAMPLES - 1 + gap));
        snap_valid_model = 1'b1;
        tag_model = tag_model + 8'd1;
        burst_edge = first_beat(last_sample, 0);
        $display("abort: ABORT at ring edge %0d expected to be taken at edge %0d, rank 0 beat at edge %0d", abort_edge, take_edge, burst_edge);
    endtask

    // ABORT while idle, in capture, in the start wait, in code load, mid-pass, during a report burst and just before one
    task automatic test_abort();
        int beats;
        real latency;
        longint last_sample;
        longint abort_edge;
        longint burst_edge;
        longint search_cycle;
        int pass_first;
        logic [31:0] status;

        load_case("workload", 0, 0, 1'b0, beats);
        pass_first = int'(setup_words[3][15:8]);
        arm_watchdog(500000);
        start_up();
        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], search_size(1, pass_first, 2));
        if (pass_first + 2 > max_passes) fail("workload PASS_FIRST leaves no room for two passes");

        stage = "ABORT idle";
        command(CMD_ABORT);
        check_status("ABORT while idle", 0, PHASE_IDLE, 0, 1);
        check_setup_registers("ABORT while idle");

        stage = "ABORT in capture";
        command(CMD_ACQUIRE);
        snap_valid_model = 1'b0;
        check_status("capture", 1, PHASE_CAPTURE, 0, 1);
        feed_junk(3000, 1);
        command(CMD_ABORT);
        check_status("ABORT in capture", 0, PHASE_IDLE, 0, 1);
        feed_junk(300, 2);
        check_status("samples after ABORT", 0, PHASE_IDLE, 0, 1);

        // Both commands cross the same way, so the ABORT lands START_WAIT/2 after the last sample
        stage = "ABORT in start wait";
        acquire_streaming(latency, last_sample, SNAPSHOT_SAMPLES - 1 + START_WAIT / 2);
        check_status("ABORT in start wait", 0, PHASE_IDLE, 0, 1);

        stage = "ABORT in code load";
        command(CMD_SEARCH);
        ring_read(REG_STATUS, status);
        status_checks++;
        if (status[0] != 1'b1 || int'(status[2:1]) != PHASE_CODE_LOAD) begin
            fail($sformatf("SEARCH: STATUS 0x%08h, code load expected (it must outlast one STATUS read)", status));
        end
        command(CMD_ABORT);
        check_status("ABORT in code load", 0, PHASE_IDLE, 0, 1);

        // A pass aborted half way never reports; the next ACQUIRE's capture covers the time its report would take
        stage = "ABORT mid-pass";
        command(CMD_SEARCH);
        wait_phase(PHASE_SEARCH, 400, "SEARCH");
        repeat (6000) @(posedge clk);
        command(CMD_ABORT);
        check_status("ABORT mid-pass", 0, PHASE_IDLE, 0, 1);

        // ABORT taken at the edge that registers rank 1 lets the burst under way complete, and no other follows
        stage = "ABORT in report burst";
        acquire_for_abort(-1, burst_edge, abort_edge, last_sample);
        expect_burst(BURST_EXACT, burst_edge, 0, 1'b0, 0, tag_model);
        wait_cycle(last_sample + START_WAIT + 2000);
        check_status("mid-pass before ABORT", 1, PHASE_SEARCH, 0, 1);
        ring_write_at(REG_CONTROL, CMD_ABORT, abort_edge);
        wait_cycle(burst_edge + PASS_CYCLES + 200);
        check_status("after the aborted burst", 0, PHASE_IDLE, 0, 1);
        check_snap_start("after ABORT");

        // ABORT taken two edges before rank 0, after the pass's last read, sends no burst
        stage = "ABORT before report burst";
        acquire_for_abort(2, burst_edge, abort_edge, last_sample);
        wait_cycle(last_sample + START_WAIT + 2000);
        check_status("mid-pass before ABORT", 1, PHASE_SEARCH, 0, 1);
        ring_write_at(REG_CONTROL, CMD_ABORT, abort_edge);
        ring_idle(4);
        wait_not_pending();
        check_status("ABORT before the burst", 0, PHASE_IDLE, 0, 1);
        wait_cycle(burst_edge + 100);
        check_snap_start("after ABORT before the burst");

        // The next command must run normally on the same snapshot
        stage = "SEARCH after ABORT";
        write_register(REG_SEARCH_SIZE, search_size(1, pass_first, 1));
        command(CMD_SEARCH);
        search_cycle = longint'($floor(clk_coordinate(write_time)));
        expect_burst(BURST_WINDOW, search_cycle, search_cycle + 2 * PASS_CYCLES, 1'b0, 0, tag_model);
        check_status("SEARCH after ABORT", 1, ANY, 0, 1);
        wait_bursts_done();
        wait_cycle(burst_last_seen[burst_count - 1] + 200);
        check_status("SEARCH done", 0, PHASE_IDLE, 0, 1);
        $display("abort: idle, capture, start wait, code load, mid-pass, in and before the report burst done");
    endtask

    // Waits for CORE_READY, then checks that the dropped command does not run
    task automatic check_no_rerun(string where, int dropped);
        wait_core_ready(40, where);
        if (dropped == ANY) begin
            error_unknown[ERR_DROPPED] = 1'b1;
        end else begin
            error_model[ERR_DROPPED] = dropped[0];
        end
        check_status(where, 0, PHASE_IDLE, 0, 1);
        $display("core_reset: %s gives ERR_DROPPED %0d", where, last_status[16 + ERR_DROPPED]);
        repeat (2500) @(posedge clk);
        check_status({where, ", later"}, 0, PHASE_IDLE, 0, 1);
        clear_errors();
    endtask

    // ACQUIRE with d3 taken at a planned ring edge; a core reset starts offset cycles after that edge
    task automatic acquire_with_core_reset(real offset_cycles, real hold_ns);
        longint d3_edge;
        d3_edge = ring_cycle + 9;
        fork
            ring_write_at(REG_CONTROL, CMD_ACQUIRE, d3_edge);
            begin
                #(ring_edge_time(d3_edge) + offset_cycles * clk_period - $realtime);
                core_reset_assert();
                #(hold_ns);
                core_reset_release(0);
            end
        join
    endtask

    // ACQUIRE, then a 4 ns core reset offset edges after the core's take. The request rises at the ring
    // edge after d3 and the core takes it at its fourth edge after that.
    task automatic acquire_take_then_reset(int offset);
        longint take_edge;
        ring_write(REG_CONTROL, CMD_ACQUIRE);
        take_edge = longint'($floor(clk_coordinate(write_time + RING_PERIOD))) + 4;
        take_predicted = take_edge;
        take_reset_offset = offset;
        fork
            ring_idle(4);
            begin
                wait_cycle(take_edge + offset);
                #(0.3 * clk_period);
                rst_n = 1'b0;
                snap_valid_model = 1'b0;
                tag_model = 8'd0;
                snap_start_model = 0;
                #4.0;
                rst_n = 1'b1;
            end
        join
    endtask

    // The ACQUIRE cut by the reset never runs again: no capture, no search and no report afterwards.
    // Whether the ring still held the request when it saw core_ready low is not seen at the ports, so
    // ERR_DROPPED is left open here.
    task automatic check_take_then_reset(int offset);
        acquire_take_then_reset(offset);
        wait_core_ready(40, "after the short reset");
        error_unknown[ERR_DROPPED] = 1'b1;
        check_status($sformatf("4 ns reset %0d edges after the take", offset), 0, PHASE_IDLE, 0, 1);
        take_reset_dropped = last_status[16 + ERR_DROPPED];
        take_reset_trials++;
        $display("core_reset: 4 ns reset %0d edges after the take, ERR_DROPPED %0d", offset, take_reset_dropped);
        quiet_from = cycle;
        quiet_until = cycle + 3000;
        wait_cycle(quiet_until);
        feed_junk(100, 3);
        check_status("later", 0, PHASE_IDLE, 0, 1);
        clear_errors();
    endtask

    // Core reset alone: mid-search, mid-capture, in each handshake phase, and a 5 ns pulse
    task automatic test_core_reset();
        int beats;
        real latency;
        longint last_sample;
        longint search_cycle;
        int cut_index;
        int stream_count;
        int take_offsets [0:5] = '{1, 2, 4, 6, 9, 12};

        load_case("workload", 0, 0, 1'b0, beats);
        arm_watchdog(300000);
        start_up();
        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], search_size(1, int'(setup_words[3][15:8]), 1));

        // Snapshot of a running stream gives the command latency; the core reset then stops its search
        stage = "core reset mid-search";
        acquire_streaming(latency, last_sample, 0);
        check_status("search running", 1, PHASE_SEARCH, 0, 1);
        core_reset_assert();
        ring_idle(4);
        check_status("in core reset", 0, PHASE_IDLE, 0, 0);
        command_no_wait(CMD_ACQUIRE);
        error_model[ERR_NOT_READY] = 1'b1;
        write_register(REG_DOP_STEP, register_model[REG_DOP_STEP] + 32'd1);
        check_status("ACQUIRE in core reset", 0, PHASE_IDLE, 0, 0);
        check_setup_registers("set-up written in core reset");
        write_register(REG_DOP_STEP, setup_words[2][31:0]);

        // Released 11 ns after a ring edge, the first STATUS read takes its command byte 2.4 ring cycles
        // later, before CORE_READY may show
        @(posedge ring_clk);
        #11.0;
        core_reset_release(0);
        wait_core_ready(40, "after core reset");
        check_status("after core reset", 0, PHASE_IDLE, 0, 1);
        check_snap_start("after core reset");
        clear_errors();

        // Reset in the middle of a capture, then a sample in the first cycle after the next reset
        stage = "core reset mid-capture";
        command(CMD_ACQUIRE);
        snap_valid_model = 1'b0;
        check_status("capture", 1, PHASE_CAPTURE, 0, 1);
        feed_junk(1003, 1);
        core_reset_assert();
        repeat (30) @(negedge clk);
        stream_count = 64;
        core_reset_release(stream_count);
        wait_core_ready(40, "after reset mid-capture");
        check_status("after reset mid-capture", 0, PHASE_IDLE, 0, 1);

        stage = "ACQUIRE after core reset";
        acquire_known(1, 0, 1'b0, last_sample);
        $display("core_reset: %0d samples streamed from the release of the core reset, %0d of them counted", stream_count, snap_start_model);
        wait_bursts_done();
        wait_cycle(burst_last_seen[0] + 200);
        check_status("search after core reset", 0, PHASE_IDLE, 0, 1);
        check_snap_start("snapshot after core reset");

        // A core reset that falls after rank 0 cuts the burst, with no rpt_last and no beat after it
        stage = "core reset in report burst";
        command(CMD_SEARCH);
        search_cycle = longint'($floor(clk_coordinate(write_time)));
        expect_burst(BURST_WINDOW, search_cycle, search_cycle + 2 * PASS_CYCLES, 1'b0, 0, tag_model);
        burst_cut_ok[burst_count - 1] = 1'b1;
        cut_index = burst_count - 1;
        check_status("SEARCH for the cut report", 1, ANY, 0, 1);
        while (!(rpt_valid === 1'b1 && rpt_rank == 2'd0)) @(posedge sample_tick);
        core_reset_assert();
        repeat (20) @(negedge clk);
        core_reset_release(0);
        if (burst_head != cut_index + 1 || burst_cut_beats[cut_index] == 0) fail("the core reset did not cut the report burst");
        $display("core_reset: report burst cut after %0d beats", burst_cut_beats[cut_index]);
        wait_core_ready(40, "after reset in report burst");
        check_status("after reset in report burst", 0, PHASE_IDLE, 0, 1);
        repeat (PASS_CYCLES) @(posedge clk);
        check_status("no report after the cut", 0, PHASE_IDLE, 0, 1);

        // Handshake phases: request pending, request taken, acknowledged
        stage = "reset with request pending";
        acquire_with_core_reset(0.0, 200.0);
        check_no_rerun("long reset with request pending", 1);

        stage = "reset after request taken";
        acquire_with_core_reset(latency + 2.0, 200.0);
        check_no_rerun("long reset after the request was taken", ANY);

        stage = "reset after acknowledge";
        command(CMD_ACQUIRE);
        check_status("acknowledged", 1, PHASE_CAPTURE, 0, 1);
        core_reset_assert();
        #200.0;
        core_reset_release(0);
        check_no_rerun("long reset after the acknowledge", 0);

        stage = "short reset after request taken";
        acquire_with_core_reset(latency + 2.0, 5.0);
        check_no_rerun("5 ns reset after the request was taken", ANY);

        stage = "short reset with request pending";
        acquire_with_core_reset(0.0, 5.0);
        check_no_rerun("5 ns reset with request pending", 1);

        stage = "short reset after the take";
        foreach (take_offsets[n]) check_take_then_reset(take_offsets[n]);

        stage = "command after the resets";
        command(CMD_ACQUIRE);
        check_status("ACQUIRE after the resets", 1, PHASE_CAPTURE, 0, 1);
        command(CMD_ABORT);
        check_status("ABORT", 0, PHASE_IDLE, 0, 1);
        $display("core_reset: mid-search, mid-capture, first-cycle sample, and resets in every handshake phase done");
    endtask

    // Status copy after a core reset. CORE_READY follows the ring side's synchronized core_ready at once,
    // and the copy of BUSY, PHASE, SNAP_VALID, TAG and SNAP_START is cleared one ring edge later, so that
    // edge is a window in which a read could show CORE_READY = 0 with the old fields. Each trial pulses
    // rst_n low for five clk periods (4.89 ns), falling on the first falling edge of clk at least 5 ns after
    // ring edge 0 (18.6 ns from k = 4 on in reset_copy_search, which moves the window one edge later), and makes one
    // read whose command byte is taken at ring edge k. A read that shows CORE_READY = 0 must show every
    // field from the core as 0, and one that shows CORE_READY = 1 must equal the read before the reset. A
    // SNAP_START read shows no CORE_READY, so it is judged by the edge at which the bench expects
    // CORE_READY to fall, which every STATUS read of these runs checks.
    localparam logic [31:0] CORE_FIELDS = 32'h0000_FF57;
    localparam real COPY_RESET_AFTER_EDGE = 5.0;
    localparam real COPY_RESET_LATE = 18.6;
    localparam int COPY_RESET_CLKS = 5;
    localparam int COPY_EDGES = 6;

    int copy_reads_ready = 0;
    int copy_reads_zero = 0;
    int copy_reads_wrong = 0;
    int copy_windows_status = 0;
    int copy_windows_snap_start = 0;

    // Read whose command byte is taken at ring edge command_edge
    task automatic ring_read_at(logic [6:0] address, longint command_edge, output logic [31:0] data);
        frame_header(NODE_ID, {1'b0, address}, 32'h3CA5_69F0);
        for (int n = 0; n < 4; n++) frame_kinds[2 + n] = n + 1;
        ring_send(6, command_edge - 2, 1'b1);
        if (last_frame_edge - 4 != command_edge) fail($sformatf("read planned at ring edge %0d took its command byte at %0d", command_edge, last_frame_edge - 4));
        data = {read_bytes[3], read_bytes[2], read_bytes[1], read_bytes[0]};
    endtask

    // Both resets, then CORE_READY and the set-up: BIN_COUNT 1, PASS_FIRST 0, PASS_COUNT 1 with the
    // workload's CODE_INIT and Doppler words, so that the one report is the workload vectors' first burst.
    // The first trial starts with start_up and reads the set-up back.
    task automatic copy_trial_start(bit first);
        if (first) begin
            start_up();
        end else begin
            stage = "both resets";
            ring_next();
            ring_rst_n = 1'b0;
            ring_reset_defaults();
            core_reset_assert();
            ring_idle(3);
            core_reset_release(0);
            ring_next();
            ring_rst_n = 1'b1;
            ring_idle(RELEASE_EDGES + 2);
            wait_core_ready(40, "after both resets");
            check_status("after both resets", 0, PHASE_IDLE, 0, 1);
        end
        if (setup_words[3][15:8] != 8'd0) fail("the workload vectors' first pass is not pass 0");
        if (first) begin
            write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], search_size(1, 0, 1));
        end else begin
            write_register(REG_CODE_INIT, setup_words[0][31:0]);
            write_register(REG_DOP_START, setup_words[1][31:0]);
            write_register(REG_DOP_STEP, setup_words[2][31:0]);
            write_register(REG_SEARCH_SIZE, search_size(1, 0, 1));
        end
        // Samples ahead of the snapshot, so that SNAP_START is not 0
        feed_junk(37, 3);
    endtask

    // Complete snapshot, then ABORT before the first pass can report: idle with SNAP_VALID and TAG, as after
    // a finished search
    task automatic copy_snapshot_idle();
        longint last_sample;
        acquire_known(0, 0, 1'b0, last_sample);
        command(CMD_ABORT);
        check_status("snapshot, then ABORT", 0, PHASE_IDLE, 0, 1);
    endtask

    task automatic read_snap_start(string where, output logic [31:0] value);
        ring_read(REG_SNAP_START, value);
        register_checks++;
        if (value != 32'(snap_start_model)) fail($sformatf("%s: SNAP_START %0d, expected %0d", where, value, snap_start_model));
    endtask

    // The core reset of a trial and its one read, at ring edge edge0 + k. Returns the read value, the first
    // k at which the bench expects CORE_READY = 0, and when rst_n fell after ring edge 0. core_ready falls
    // at the third clk edge after rst_n (two to assert the reset synchronizer, one for the flop), the ring
    // side's synchronizer takes it at the next ring edge j and shows it from edge j + 1 on, so CORE_READY
    // reads 0 from the read taken at edge j + 2. The copy is cleared at that same edge, so that read is the
    // one that takes CORE_READY = 0 together with the copy as it was before the reset.
    task automatic copy_reset_read(logic [6:0] address, int k, real after_edge, output logic [31:0] value, output int zero_k, output real fall_after);
        longint edge0;
        longint seen_edge;
        real fall_time;
        real ready_fall_time;
        real margin;
        edge0 = ring_cycle + 3;
        fork
            ring_read_at(address, edge0 + k, value);
            begin
                #(ring_edge_time(edge0) + after_edge - $realtime);
                core_reset_assert();
                fall_time = $realtime;
                repeat (3) @(posedge clk);
                ready_fall_time = $realtime;
                repeat (COPY_RESET_CLKS - 3) @(negedge clk);
                core_reset_release(0);
            end
        join
        fall_after = fall_time - ring_edge_time(edge0);
        seen_edge = longint'($floor((ready_fall_time - RING_ORIGIN) / RING_PERIOD)) + 2;
        margin = ring_edge_time(seen_edge) - ready_fall_time;
        if (margin < 1.0 || margin > RING_PERIOD - 1.0) fail($sformatf("core_ready falls %0.3f ns before a ring edge, too close to time", margin));
        if (fall_after <= 0.0 || fall_after >= RING_PERIOD) fail($sformatf("rst_n fell %0.3f ns after ring edge 0", fall_after));
        zero_k = int'(seen_edge + 2 - edge0);
    endtask

    // Judges one read of a trial against the read before the reset, counts it and prints it
    task automatic copy_check(string scenario, bit is_status, int k, logic [31:0] prior, logic [31:0] value, int zero_k, real fall_after);
        bit expect_ready;
        bit ready;
        bit window;
        string name;
        string outcome;
        string mark;
        name = "SNAP_START";
        if (is_status) name = "STATUS";
        expect_ready = k < zero_k;
        if (is_status) begin
            status_checks++;
            ready = value[3];
            if (ready != expect_ready) begin
                fail($sformatf("%s STATUS k=%0d: CORE_READY %0d (0x%08h), the bench expects %0d from rst_n falling %0.2f ns after ring edge 0",
                               scenario, k, ready, value, expect_ready, fall_after));
            end
        end else begin
            register_checks++;
            ready = expect_ready;
        end
        window = !ready && k == zero_k;
        if ((is_status ? (prior & CORE_FIELDS) : prior) == 32'd0) fail($sformatf("%s %s k=%0d: the read before the reset shows no field from the core (0x%08h)", scenario, name, k, prior));
        if (ready) begin
            if (value !== prior) begin
                copy_reads_wrong++;
                outcome = "FAIL, CORE_READY 1 but not the value before the reset";
                fail($sformatf("%s %s k=%0d: read 0x%08h with CORE_READY 1, the value before the reset is 0x%08h", scenario, name, k, value, prior));
            end else begin
                copy_reads_ready++;
                outcome = "CORE_READY 1, the value before the reset";
            end
        end else begin
            if (window && is_status) copy_windows_status++;
            if (window && !is_status) copy_windows_snap_start++;
            if (is_status && (value & CORE_FIELDS) != 32'd0) begin
                outcome = "FAIL, CORE_READY 0 with core fields set";
                fail($sformatf("%s STATUS k=%0d: read 0x%08h, CORE_READY 0 with BUSY %0d PHASE %0d SNAP_VALID %0d DONE %0d TAG %0d (0x%08h before the reset)",
                               scenario, k, value, value[0], value[2:1], value[4], value[6], value[15:8], prior));
            end else if (is_status && (value & ~CORE_FIELDS & ~32'h8) != (prior & ~CORE_FIELDS & ~32'h8)) begin
                outcome = "FAIL, ring-side bits changed";
                fail($sformatf("%s STATUS k=%0d: read 0x%08h, PENDING or error bits differ from 0x%08h before the reset", scenario, k, value, prior));
            end else if (!is_status && value != 32'd0) begin
                outcome = "FAIL, CORE_READY 0 with SNAP_START not 0";
                fail($sformatf("%s SNAP_START k=%0d: read %0d (0x%08h) at an edge where CORE_READY reads 0, expected 0 (%0d before the reset)",
                               scenario, k, value, value, prior));
            end else begin
                copy_reads_zero++;
                outcome = "CORE_READY 0, every core field 0";
            end
            if (outcome != "CORE_READY 0, every core field 0") copy_reads_wrong++;
        end
        mark = "";
        if (window) mark = " [window]";
        $display("copy %s %s k=%0d: rst_n fell %0.2f ns after ring edge 0, CORE_READY 0 from k=%0d, read 0x%08h, before 0x%08h: %s%s",
                 scenario, name, k, fall_after, zero_k, value, prior, outcome, mark);
    endtask

    // After the trial's read: CORE_READY returns and the core shows its reset state
    task automatic copy_after_reset(string where);
        wait_core_ready(40, where);
        check_status(where, 0, PHASE_IDLE, 0, 1);
        check_snap_start(where);
    endtask

    task automatic copy_summary(string name, int status_windows, int snap_start_windows);
        $display("%s: %0d reads with CORE_READY 1 equal to the value before the reset, %0d with CORE_READY 0 and every core field 0, %0d wrong; %0d STATUS and %0d SNAP_START reads at the edge where CORE_READY falls",
                 name, copy_reads_ready, copy_reads_zero, copy_reads_wrong, copy_windows_status, copy_windows_snap_start);
        if (copy_windows_status < status_windows || copy_windows_snap_start < snap_start_windows) begin
            fail($sformatf("%0d STATUS and %0d SNAP_START reads at the edge where CORE_READY falls, %0d and %0d wanted: the window was not probed",
                           copy_windows_status, copy_windows_snap_start, status_windows, snap_start_windows));
        end
    endtask

    // Scenario A after a finished search (the case of the report): STATUS read at ring edge k, one search
    // of one pass for each. From k = 4 on, rst_n falls late in the ring cycle, so that core_ready falls
    // after ring edge 1 and the window is at k = 4 instead of 3; both phases are then read in the window.
    task automatic test_copy_search();
        int beats;
        int zero_k;
        real fall_after;
        longint last_sample;
        logic [31:0] prior;
        logic [31:0] value;

        load_case("workload", 0, 0, 1'b0, beats);
        for (int k = 1; k <= COPY_EDGES; k++) begin
            arm_watchdog(4 * PASS_CYCLES);
            copy_trial_start(k == 1);
            expect_preloads(1'b0, register_model[REG_SEARCH_SIZE]);
            acquire_known(1, 0, 1'b0, last_sample);
            wait_bursts_done();
            check_preloads_done();
            wait_cycle(burst_last_seen[burst_count - 1] + 200);
            check_status("search done", 0, PHASE_IDLE, 0, 1);
            check_snap_start("search done");
            prior = last_status;
            stage = $sformatf("A: search, then STATUS at k=%0d", k);
            copy_reset_read(REG_STATUS, k, k < 4 ? COPY_RESET_AFTER_EDGE : COPY_RESET_LATE, value, zero_k, fall_after);
            copy_check("A", 1'b1, k, prior, value, zero_k, fall_after);
            copy_after_reset("after the trial's reset");
        end
        copy_summary(test_name, 2, 0);
    endtask

    // Scenario A with SNAP_START reads, from a complete snapshot and an ABORT, which leaves STATUS and
    // SNAP_START as a finished search does in half the time
    task automatic test_copy_idle();
        int beats;
        int zero_k;
        real fall_after;
        logic [31:0] prior;
        logic [31:0] value;

        load_case("workload", 0, 0, 1'b0, beats);
        for (int k = 1; k <= COPY_EDGES; k++) begin
            arm_watchdog(2 * PASS_CYCLES);
            copy_trial_start(k == 1);
            copy_snapshot_idle();
            read_snap_start("snapshot, then ABORT", prior);
            stage = $sformatf("A: snapshot, then SNAP_START at k=%0d", k);
            copy_reset_read(REG_SNAP_START, k, COPY_RESET_AFTER_EDGE, value, zero_k, fall_after);
            copy_check("A", 1'b0, k, prior, value, zero_k, fall_after);
            copy_after_reset("after the trial's reset");
        end
        copy_summary("reset_copy_idle", 0, 1);
    endtask

    // Scenario B, a reset during a capture: STATUS reads in the first capture after the resets (BUSY,
    // PHASE capture), SNAP_START reads in a capture that follows a complete snapshot (TAG 1, SNAP_START
    // of that snapshot)
    task automatic test_copy_capture();
        int beats;
        int zero_k;
        real fall_after;
        logic [31:0] prior;
        logic [31:0] value;

        load_case("workload", 0, 0, 1'b0, beats);
        for (int k = 1; k <= COPY_EDGES; k++) begin
            arm_watchdog(PASS_CYCLES);
            copy_trial_start(k == 1);
            stage = $sformatf("B: capture, then STATUS at k=%0d", k);
            command(CMD_ACQUIRE);
            snap_valid_model = 1'b0;
            check_status("capture", 1, PHASE_CAPTURE, 0, 1);
            prior = last_status;
            copy_reset_read(REG_STATUS, k, COPY_RESET_AFTER_EDGE, value, zero_k, fall_after);
            copy_check("B", 1'b1, k, prior, value, zero_k, fall_after);
            copy_after_reset("after the trial's reset");
        end
        for (int k = 1; k <= COPY_EDGES; k++) begin
            arm_watchdog(2 * PASS_CYCLES);
            copy_trial_start(1'b0);
            copy_snapshot_idle();
            command(CMD_ACQUIRE);
            snap_valid_model = 1'b0;
            check_status("second capture", 1, PHASE_CAPTURE, 0, 1);
            read_snap_start("second capture", prior);
            stage = $sformatf("B: second capture, then SNAP_START at k=%0d", k);
            copy_reset_read(REG_SNAP_START, k, COPY_RESET_AFTER_EDGE, value, zero_k, fall_after);
            copy_check("B", 1'b0, k, prior, value, zero_k, fall_after);
            copy_after_reset("after the trial's reset");
        end
        copy_summary("reset_copy_capture", 1, 1);
    endtask

    // Another node's frame with our ID at byte 2: taken from there, it would write ABORT to CONTROL
    function automatic void foreign_frame();
        frame_bytes[0] = 8'h13;
        frame_bytes[1] = 8'h55;
        frame_bytes[2] = NODE_ID;
        frame_bytes[3] = {1'b1, REG_CONTROL};
        frame_bytes[4] = 8'h03;
        frame_bytes[5] = 8'h00;
        for (int n = 0; n < 16; n++) frame_kinds[n] = 0;
    endfunction

    task automatic ring_reset_defaults();
        for (int n = 0; n < 8; n++) register_model[n] = 32'd0;
        error_model = 6'd0;
        error_unknown = 6'd0;
    endtask

    // Ring reset alone while the core searches
    task automatic test_ring_reset();
        int beats;
        longint last_sample;
        longint release_cycle;

        load_case("workload", 0, 0, 1'b0, beats);
        arm_watchdog(150000);
        start_up();
        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], search_size(1, int'(setup_words[3][15:8]), 1));
        acquire_known(1, 0, 1'b0, last_sample);
        wait_cycle(last_sample + START_WAIT + 300);

        stage = "busy before ring reset";
        command(CMD_ACQUIRE);
        error_model[ERR_BUSY] = 1'b1;
        check_status("ACQUIRE while searching", 1, PHASE_SEARCH, 0, 1);

        // Released mid-frame of another node's traffic, then our frames back to back
        stage = "ring reset mid-frame";
        ring_next();
        ring_rst_n = 1'b0;
        ring_reset_defaults();
        foreign_frame();
        ring_send(6, -1, 1'b1);
        foreign_frame();
        ring_next();
        ring_put(1'b1, frame_bytes[0], 0);
        ring_rst_n = 1'b1;
        for (int n = 1; n < 6; n++) begin
            ring_next();
            ring_put(1'b1, frame_bytes[n], 0);
        end
        ring_next();
        ring_put(1'b0, 8'h00, 0);
        foreign_frame();
        ring_send(6, -1, 1'b1);
        write_register(REG_DOP_STEP, 32'h1234_5678);
        check_register(REG_DOP_STEP, 32'h1234_5678, "write right after ring reset");
        check_status("after ring reset", 1, PHASE_SEARCH, 0, 1);
        check_setup_registers("no spurious write after ring reset");

        // Frame in the first ring cycle after reset, and one that starts a cycle too early
        stage = "frame in first ring cycle";
        ring_next();
        ring_rst_n = 1'b0;
        ring_reset_defaults();
        ring_idle(3);
        ring_next();
        ring_rst_n = 1'b1;
        release_cycle = ring_cycle;
        frame_header(NODE_ID, {1'b1, REG_CODE_INIT}, 32'h0246_8ACE);
        ring_send(6, release_cycle + RELEASE_EDGES, 1'b1);
        register_model[REG_CODE_INIT] = 32'h0246_8ACE & register_mask(REG_CODE_INIT);
        check_setup_registers("frame in the first cycle after ring reset");

        stage = "frame during ring reset";
        ring_next();
        ring_rst_n = 1'b0;
        ring_reset_defaults();
        ring_idle(3);
        ring_next();
        ring_rst_n = 1'b1;
        release_cycle = ring_cycle;
        frame_header(NODE_ID, {1'b1, REG_SEARCH_SIZE}, 32'h0003_0201);
        ring_send(6, release_cycle + RELEASE_EDGES - 1, 1'b1);
        check_setup_registers("frame begun in ring reset");
        check_status("after the third ring reset", 1, PHASE_SEARCH, 0, 1);

        // Ring reset withdraws a request that the core has not taken
        stage = "ring reset with request pending";
        @(negedge clk);
        clk_hold = 1'b1;
        #2.0;
        command_no_wait(CMD_ABORT);
        check_status("ABORT held pending", 1, PHASE_SEARCH, 1, 1);
        ring_next();
        ring_rst_n = 1'b0;
        ring_reset_defaults();
        ring_idle(3);
        ring_next();
        ring_rst_n = 1'b1;
        ring_idle(RELEASE_EDGES + 2);
        check_status("request withdrawn", 1, PHASE_SEARCH, 0, 1);
        clk_hold = 1'b0;
        repeat (500) @(posedge clk);
        check_status("search goes on", 1, PHASE_SEARCH, 0, 1);

        stage = "report after ring resets";
        wait_bursts_done();
        wait_cycle(burst_last_seen[0] + 200);
        check_status("search done", 0, PHASE_IDLE, 0, 1);
        check_setup_registers("end");
        $display("ring_reset: four ring resets during the search, its report on time and correct");
    endtask

    // Register access and framing
    task automatic test_ring();
        int beats;
        logic [31:0] value;
        logic [7:0] other_ids [0:9];

        load_case("workload", 0, 0, 1'b0, beats);
        arm_watchdog(100000);
        start_up();

        stage = "registers";
        check_register(REG_CONTROL, 32'd0, "CONTROL reads 0");
        for (int address = 3; address <= 6; address++) write_register(7'(address), 32'hFFFF_FFFF);
        check_setup_registers("all ones");
        write_register(REG_CODE_INIT, 32'h8765_4321);
        write_register(REG_DOP_START, 32'h8000_0001);
        write_register(REG_DOP_STEP, 32'h7FFF_FFFE);
        write_register(REG_SEARCH_SIZE, 32'hDE12_3456);
        check_setup_registers("distinct values");
        for (int address = 3; address <= 6; address++) write_register(7'(address), 32'h0);
        check_setup_registers("zeros");

        stage = "read-only registers";
        ring_write(REG_ID, 32'hFFFF_FFFF);
        ring_write(REG_STATUS, 32'hFFFF_FFFF);
        ring_write(REG_SNAP_START, 32'hFFFF_FFFF);
        ring_read(REG_ID, value);
        register_checks++;
        if (value != {8'd0, 8'(lanes), BLOCK_ID}) fail($sformatf("ID changed by a write: 0x%08h", value));
        check_status("after writes to read-only registers", 0, PHASE_IDLE, 0, 1);
        check_snap_start("after write");

        stage = "unknown addresses";
        check_register(7'd8, 32'd0, "unknown address 8");
        check_register(7'h2C, 32'd0, "unknown address 0x2C");
        check_register(7'h7F, 32'd0, "unknown address 0x7F");
        ring_write(7'h0B, 32'h0555_5555);
        ring_write(7'h43, 32'h0555_5555);
        ring_write(7'h7E, 32'h0555_5555);
        ring_write(7'h09, CMD_ACQUIRE);
        ring_write(7'h41, CMD_ACQUIRE);
        check_setup_registers("writes to unknown addresses");
        check_status("CONTROL aliases ignored", 0, PHASE_IDLE, 0, 1);

        stage = "other nodes";
        other_ids = '{8'h2D, 8'h2E, 8'h28, 8'h24, 8'h3C, 8'h0C, 8'h6C, 8'hAC, 8'h00, 8'hFF};
        for (int n = 0; n < 10; n++) begin
            frame_header(other_ids[n], {1'b1, REG_CODE_INIT}, 32'h0123_4567);
            ring_send(6, -1, 1'b1);
            frame_header(other_ids[n], {1'b0, REG_ID}, 32'h5AA5_0FF0);
            ring_send(6, -1, 1'b1);
        end
        check_setup_registers("frames for other nodes");
        frame_header(8'h13, 8'h00, 32'h0);
        frame_bytes[2] = 8'h00;
        frame_bytes[3] = NODE_ID;
        frame_bytes[4] = {1'b1, REG_CODE_INIT};
        frame_bytes[5] = 8'h11;
        frame_bytes[6] = 8'h22;
        frame_bytes[7] = 8'h33;
        frame_bytes[8] = 8'h44;
        ring_send(9, -1, 1'b1);
        check_setup_registers("our ID inside another node's bytes");

        stage = "short frames";
        for (int count = 1; count <= 5; count++) begin
            frame_header(NODE_ID, {1'b1, REG_DOP_START}, 32'hCAFE_0000 + count);
            ring_send(count, -1, 1'b1);
        end
        write_register(REG_DOP_STEP, 32'h0000_BEEF);
        check_setup_registers("short frames dropped, next frame taken");

        stage = "long runs";
        frame_header(NODE_ID, {1'b1, REG_CODE_INIT}, 32'h0765_4321);
        frame_bytes[6] = NODE_ID;
        frame_bytes[7] = {1'b1, REG_DOP_START};
        frame_bytes[8] = 8'h01;
        frame_bytes[9] = 8'h02;
        frame_bytes[10] = 8'h03;
        frame_bytes[11] = 8'h04;
        ring_send(12, -1, 1'b1);
        register_model[REG_CODE_INIT] = 32'h0765_4321;
        check_setup_registers("seventh byte starts nothing");
        frame_header(NODE_ID, {1'b0, REG_CODE_INIT}, 32'hA5A5_A5A5);
        for (int n = 0; n < 4; n++) frame_kinds[2 + n] = n + 1;
        frame_bytes[6] = NODE_ID;
        frame_bytes[7] = {1'b0, REG_CODE_INIT};
        frame_bytes[8] = 8'h77;
        ring_send(9, -1, 1'b1);
        value = {read_bytes[3], read_bytes[2], read_bytes[1], read_bytes[0]};
        register_checks++;
        if (value != register_model[REG_CODE_INIT]) fail($sformatf("read followed by more bytes gives 0x%08h", value));

        stage = "CONTROL fields";
        write_register(REG_SEARCH_SIZE, search_size(1, 0, 1));
        command(32'hFFFF_FF03);
        check_status("ABORT while idle", 0, PHASE_IDLE, 0, 1);
        command(32'hFFFF_FF02);
        error_model[ERR_NO_SNAPSHOT] = 1'b1;
        check_status("SEARCH, upper bits set", 0, PHASE_IDLE, 0, 1);
        command(32'hFFFF_FFFC);
        error_model = 6'd0;
        check_status("CLEAR, upper bits set", 0, PHASE_IDLE, 0, 1);
        command(32'h8000_0001);
        snap_valid_model = 1'b0;
        check_status("ACQUIRE, upper bits set", 1, PHASE_CAPTURE, 0, 1);
        command(CMD_ABORT);
        check_status("ABORT", 0, PHASE_IDLE, 0, 1);
        check_setup_registers("end");

        // With test_mode the ring logic leaves reset at the first edge after release
        stage = "test_mode";
        ring_next();
        test_mode = 1'b1;
        ring_rst_n = 1'b0;
        ring_reset_defaults();
        ring_idle(3);
        frame_header(NODE_ID, {1'b1, REG_DOP_START}, 32'h5EED_1234);
        ring_next();
        ring_rst_n = 1'b1;
        ring_put(1'b1, frame_bytes[0], 0);
        for (int n = 1; n < 6; n++) begin
            ring_next();
            ring_put(1'b1, frame_bytes[n], 0);
        end
        ring_next();
        ring_put(1'b0, 8'h00, 0);
        register_model[REG_DOP_START] = 32'h5EED_1234;
        check_setup_registers("frame in the first cycle of test_mode release");
        ring_next();
        test_mode = 1'b0;
        check_status("after test_mode", 0, PHASE_IDLE, 0, 1);
        $display("ring: registers, read-only and unknown addresses, other nodes, short and long frames done");
    endtask

    // Main
    initial begin : main
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        smp_valid = 1'b0;
        smp_i = 4'd0;
        smp_q = 4'd0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 17'd0;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        $display("test %s", test_name);
        case (test_name)
            "workload":   test_vector_case("workload", 1'b1);
            "edges":      test_vector_case("edges", 1'b0);
            "zeros": begin
                test_vector_case("zeros", 1'b0);
                cut_long_searches();
            end
            "search_prn": test_search_prn();
            "refusals":   test_refusals();
            "abort":      test_abort();
            "reset_copy_search":  test_copy_search();
            "reset_copy_idle":    test_copy_idle();
            "reset_copy_capture": test_copy_capture();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "ring":       test_ring();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        stage = "end";
        wait_bursts_done();
        if (burst_head != burst_count) fail("expected report bursts still outstanding");
        check_preloads_done();
        run_closing = 1'b1;
        ring_idle(2);
        print_summary();
        if (error_count == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $fatal(1, "BENCH FAIL %0d checks failed", error_count);
        end
    end

endmodule
