--- a/tb/rime_acq_tb.sv
+++ b/tb/rime_acq_tb.sv
@@ -6,6 +6,7 @@
     // Protocol and timing
     localparam logic [7:0]  NODE_ID = 8'h2C;
     localparam logic [15:0] BLOCK_ID = 16'h4C32;
+    localparam logic [7:0]  REVISION = 8'd1;
     localparam int SNAPSHOT_SAMPLES = 20460;
     localparam int PASS_CYCLES = 20480;
     localparam int START_WAIT = 256;
@@ -404,6 +405,7 @@
         snap_valid_model = 1'b0;
         tag_model = 8'd0;
         snap_start_model = 0;
+        done_model = 1'b0;
     endtask
 
     // Releases the core reset and drives a sample in every cycle from the release on, stream_count in all
@@ -691,8 +693,15 @@
         for (int n = 0; n < 4; n++) frame_kinds[2 + n] = n + 1;
         ring_send(6, -1, 1'b1);
         data = {read_bytes[3], read_bytes[2], read_bytes[1], read_bytes[0]};
+        if (address == REG_STATUS) check_status_pairs(data);
     endtask
 
+    // Both come from one status copy, so no read may show DONE with BUSY, or a phase while idle
+    function automatic void check_status_pairs(logic [31:0] status);
+        if (status[0] === 1'b1 && status[6] === 1'b1) fail($sformatf("STATUS 0x%08h shows BUSY and DONE", status));
+        if (status[0] === 1'b0 && status[2:1] !== 2'd0) fail($sformatf("STATUS 0x%08h shows PHASE %0d without BUSY", status, status[2:1]));
+    endfunction
+
     // Ring output: one cycle behind the input, data bytes of our reads replaced, quiet in ring reset
     always @(posedge ring_tick) begin
         if (ring_checks_on) begin
@@ -720,6 +729,7 @@
     bit          snap_valid_model = 1'b0;
     logic [7:0]  tag_model = 8'd0;
     longint      snap_start_model = 0;
+    bit          done_model = 1'b0;
     logic [31:0] last_status = 32'd0;
 
     function automatic logic [31:0] register_mask(logic [6:0] address);
@@ -780,6 +790,7 @@
         command_no_wait(code);
         if (code[1:0] != CMD_CLEAR[1:0]) pending_from_edge = write_edge;
         wait_not_pending();
+        if (code[1:0] == CMD_ABORT[1:0]) done_model = 1'b0;
     endtask
 
     task automatic wait_not_pending();
@@ -798,6 +809,7 @@
         end while (status[5] && count < 12);
         if (status[5]) fail($sformatf("PENDING still 1 after %0d STATUS reads", count));
         if (count > pending_reads_max) pending_reads_max = count;
+        last_status = status;
     endtask
 
     function automatic string phase_name(int phase);
@@ -828,7 +840,10 @@
         if ((errors & ~error_unknown) != (error_model & ~error_unknown)) begin
             fail($sformatf("%s: errors [DROPPED NOT_READY PENDING SIZE NO_SNAPSHOT BUSY] = %06b, expected %06b", where, errors, error_model));
         end
-        if (status[7:6] != 2'b00 || status[31:22] != 10'd0) fail($sformatf("%s: unused STATUS bits set (0x%08h)", where, status));
+        // A command running means one was taken since the last end
+        if (busy == 1) done_model = 1'b0;
+        if (busy != ANY && status[6] != done_model) fail($sformatf("%s: DONE %0d, expected %0d (STATUS 0x%08h)", where, status[6], done_model, status));
+        if (status[7] != 1'b0 || status[31:22] != 10'd0) fail($sformatf("%s: unused STATUS bits set (0x%08h)", where, status));
     endtask
 
     task automatic clear_errors();
@@ -896,6 +911,7 @@
         test_mode = 1'b0;
         scan_in = 17'd0;
         for (int n = 0; n < 8; n++) register_model[n] = 32'd0;
+        done_model = 1'b0;
         #0.2;
         rst_n = 1'b0;
         ring_rst_n = 1'b0;
@@ -914,7 +930,7 @@
         register_checks++;
         lanes = int'(id[23:16]);
         max_passes = (SNAPSHOT_SAMPLES + lanes - 1) / lanes;
-        if (id[15:0] != BLOCK_ID || id[31:24] != 8'd0) fail($sformatf("ID reads 0x%08h, expected 0x00%02h4C32", id, id[23:16]));
+        if (id[15:0] != BLOCK_ID || id[31:24] != REVISION) fail($sformatf("ID reads 0x%08h, expected 0x%02h%02h4C32", id, REVISION, id[23:16]));
         if (lanes != 96 && lanes != 112 && lanes != 128) fail($sformatf("ID gives LANES %0d, not 96, 112 or 128", lanes));
         if (vector_lanes != 0 && lanes != vector_lanes) fail($sformatf("ID gives LANES %0d, the vectors were made for %0d", lanes, vector_lanes));
         $display("start-up: ID 0x%08h, LANES %0d, %0d passes a bin", id, lanes, max_passes);
@@ -1036,6 +1052,7 @@
         wait_bursts_done();
         check_preloads_done();
         wait_cycle(final_beat + 200);
+        done_model = 1'b1;
         check_status("after the last report", 0, PHASE_IDLE, 0, 1);
         check_snap_start("after the search");
         check_setup_registers("set-up after the search");
@@ -1099,6 +1116,7 @@
         wait_bursts_done();
         check_preloads_done();
         wait_cycle(burst_last_seen[0] + 200);
+        done_model = 1'b1;
         check_status("ACQUIRE done", 0, PHASE_IDLE, 0, 1);
 
         stage = "SEARCH PRN 2";
@@ -1147,6 +1165,7 @@
         // BUSY is registered 0 at the edge that registers the last beat, as the sequencer's drain count intends
         busy_fall_expected = burst_last_seen[burst_count - 1];
         wait_cycle(burst_last_seen[burst_count - 1] + 200);
+        done_model = 1'b1;
         check_status("SEARCH done", 0, PHASE_IDLE, 0, 1);
         $display("search_prn: SEARCH's first report %0d cycles after the command, %0d passes spaced %0d cycles, beats match",
                  burst_seen[1] - search_cycle, passes, PASS_CYCLES);
@@ -1534,6 +1553,7 @@
         check_status("SEARCH after ABORT", 1, ANY, 0, 1);
         wait_bursts_done();
         wait_cycle(burst_last_seen[burst_count - 1] + 200);
+        done_model = 1'b1;
         check_status("SEARCH done", 0, PHASE_IDLE, 0, 1);
         $display("abort: idle, capture, start wait, code load, mid-pass, in and before the report burst done");
     endtask
@@ -1585,6 +1605,7 @@
                 snap_valid_model = 1'b0;
                 tag_model = 8'd0;
                 snap_start_model = 0;
+                done_model = 1'b0;
                 #4.0;
                 rst_n = 1'b1;
             end
@@ -1667,6 +1688,7 @@
         $display("core_reset: %0d samples streamed from the release of the core reset, %0d of them counted", stream_count, snap_start_model);
         wait_bursts_done();
         wait_cycle(burst_last_seen[0] + 200);
+        done_model = 1'b1;
         check_status("search after core reset", 0, PHASE_IDLE, 0, 1);
         check_snap_start("snapshot after core reset");
 
@@ -1833,6 +1855,7 @@
         stage = "report after ring resets";
         wait_bursts_done();
         wait_cycle(burst_last_seen[0] + 200);
+        done_model = 1'b1;
         check_status("search done", 0, PHASE_IDLE, 0, 1);
         check_setup_registers("end");
         $display("ring_reset: four ring resets during the search, its report on time and correct");
@@ -1866,7 +1889,7 @@
         ring_write(REG_SNAP_START, 32'hFFFF_FFFF);
         ring_read(REG_ID, value);
         register_checks++;
-        if (value != {8'd0, 8'(lanes), BLOCK_ID}) fail($sformatf("ID changed by a write: 0x%08h", value));
+        if (value != {REVISION, 8'(lanes), BLOCK_ID}) fail($sformatf("ID changed by a write: 0x%08h", value));
         check_status("after writes to read-only registers", 0, PHASE_IDLE, 0, 1);
         check_snap_start("after write");
 
@@ -1973,6 +1996,243 @@
         $display("ring: registers, read-only and unknown addresses, other nodes, short and long frames done");
     endtask
 
+    // STATUS.DONE and ID.REVISION
+
+    function automatic real clk_edge_time(longint edge_index);
+        return clk_origin_time + real'(edge_index - clk_origin_cycle) * clk_period;
+    endfunction
+
+    // Longest time from a core change of BUSY to the ring edge that loads it into the status copy (the
+    // interface's crossing latencies); a read sees the copy from the next ring edge on
+    localparam real STATUS_LATENCY = 187.0;
+    localparam int  END_READS = 64;
+
+    // STATUS read back to back from edge start_edge across the end of a search whose last burst is burst.
+    // Reads taken before the edge of its last beat show BUSY 1 and DONE 0, reads taken a ring cycle past
+    // the latency show BUSY 0 and DONE 1, and the pair changes once.
+    task automatic watch_search_end(longint start_edge, int burst, string where);
+        real         taken [0:END_READS-1];
+        logic [31:0] value [0:END_READS-1];
+        int          reads;
+        int          early_reads;
+        int          late_reads;
+        int          first_done;
+        real         fall_time;
+        string       seen;
+        wait_cycle(start_edge);
+        reads = 0;
+        do begin
+            ring_read(REG_STATUS, value[reads]);
+            status_checks++;
+            taken[reads] = ring_edge_time(last_frame_edge - 4);
+            reads++;
+        end while (reads < END_READS && (burst_last_seen[burst] < 0
+                   || taken[reads - 1] < clk_edge_time(burst_last_seen[burst]) + STATUS_LATENCY + 2.0 * RING_PERIOD));
+        if (burst_last_seen[burst] < 0) begin
+            fail($sformatf("%s: no last report in %0d STATUS reads", where, reads));
+            return;
+        end
+        fall_time = clk_edge_time(burst_last_seen[burst]);
+        early_reads = 0;
+        late_reads = 0;
+        first_done = -1;
+        seen = "";
+        for (int n = 0; n < reads; n++) begin
+            seen = {seen, $sformatf(" %0.0f:%b%b", taken[n] - fall_time, value[n][0], value[n][6])};
+            if (value[n][6] === 1'b1 && first_done < 0) first_done = n;
+            if (taken[n] < fall_time) begin
+                early_reads++;
+                if (value[n][0] !== 1'b1 || value[n][6] !== 1'b0) begin
+                    fail($sformatf("%s: STATUS 0x%08h %0.1f ns before the last beat, expected BUSY 1 and DONE 0", where, value[n], fall_time - taken[n]));
+                end
+            end else if (taken[n] >= fall_time + STATUS_LATENCY + RING_PERIOD) begin
+                late_reads++;
+                if (value[n][0] !== 1'b0 || value[n][6] !== 1'b1) begin
+                    fail($sformatf("%s: STATUS 0x%08h %0.1f ns after the last beat, expected BUSY 0 and DONE 1", where, value[n], taken[n] - fall_time));
+                end
+            end else if (value[n][0] === value[n][6] || (first_done >= 0 && value[n][6] !== 1'b1)) begin
+                fail($sformatf("%s: STATUS 0x%08h %0.1f ns after the last beat, BUSY and DONE out of turn", where, value[n], taken[n] - fall_time));
+            end
+        end
+        if (early_reads == 0 || late_reads == 0) fail($sformatf("%s: %0d STATUS reads before the last beat and %0d after the latency", where, early_reads, late_reads));
+        if (first_done >= 0) begin
+            $display("done: %s: %0d STATUS reads, DONE first read %0.1f ns after the last beat at edge %0d", where, reads,
+                     taken[first_done] - fall_time, burst_last_seen[burst]);
+        end
+        $display("done: %s: ns from the last beat to each read's command byte, BUSY and DONE:%s", where, seen);
+    endtask
+
+    // STATUS read whose command byte is taken at ring edge command_edge
+    task automatic status_at(longint command_edge, output logic [31:0] status);
+        frame_header(NODE_ID, {1'b0, REG_STATUS}, 32'h3CA5_69F0);
+        for (int n = 0; n < 4; n++) frame_kinds[2 + n] = n + 1;
+        ring_send(6, command_edge - 2, 1'b1);
+        status = {read_bytes[3], read_bytes[2], read_bytes[1], read_bytes[0]};
+        check_status_pairs(status);
+        status_checks++;
+    endtask
+
+    // Core reset of 200 ns, released 11 ns after a ring edge; the read that follows takes its command byte
+    // at the next ring edge, the first after the reset, when the ring still sees the core in reset
+    task automatic core_reset_with_read(string where);
+        longint command_edge;
+        logic [31:0] status;
+        core_reset_assert();
+        #200.0;
+        command_edge = ring_cycle + 3;
+        fork
+            status_at(command_edge, status);
+            begin
+                #(ring_edge_time(command_edge - 1) + 11.0 - $realtime);
+                rst_n = 1'b1;
+            end
+        join
+        if (status !== {10'd0, error_model, 16'd0}) begin
+            fail($sformatf("%s: STATUS 0x%08h at the first ring edge after the core reset, expected 0x%08h", where, status, {10'd0, error_model, 16'd0}));
+        end
+        wait_core_ready(40, where);
+        check_status(where, 0, PHASE_IDLE, 0, 1);
+        $display("done: %s: STATUS 0x%08h at the first ring edge after the core reset, 0x%08h once CORE_READY", where, status, last_status);
+    endtask
+
+    // Ring reset alone, then a STATUS read whose command byte is taken edges ring edges after the release
+    task automatic ring_reset_with_read(int edges, output logic [31:0] status);
+        longint release_cycle;
+        ring_next();
+        ring_rst_n = 1'b0;
+        ring_reset_defaults();
+        ring_idle(3);
+        ring_next();
+        ring_rst_n = 1'b1;
+        release_cycle = ring_cycle;
+        status_at(release_cycle + edges, status);
+    endtask
+
+    // Normal ends of an ACQUIRE and of a SEARCH; CLEAR, refusals and a ring reset leave DONE, and the
+    // take of SEARCH or ABORT clears it, as does ABORT in mid-search
+    task automatic test_done();
+        int beats;
+        int pass_first;
+        longint last_sample;
+        longint search_cycle;
+        logic [31:0] good_size;
+        logic [31:0] status;
+
+        load_case("workload", 0, 0, 1'b0, beats);
+        pass_first = int'(setup_words[3][15:8]);
+        arm_watchdog(150000);
+        start_up();
+        check_register(REG_ID, {REVISION, 8'(lanes), BLOCK_ID}, "REVISION");
+        good_size = search_size(1, pass_first, 1);
+        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], good_size);
+
+        stage = "end of an ACQUIRE";
+        acquire_known(1, 0, 1'b0, last_sample);
+        watch_search_end(first_beat(last_sample, 0) - 300, burst_count - 1, "ACQUIRE");
+        done_model = 1'b1;
+        check_status("after the ACQUIRE", 0, PHASE_IDLE, 0, 1);
+
+        stage = "refusals after DONE";
+        clear_errors();
+        check_status("CLEAR", 0, PHASE_IDLE, 0, 1);
+        write_register(REG_SEARCH_SIZE, search_size(1, pass_first, 0));
+        command(CMD_SEARCH);
+        error_model[ERR_SIZE] = 1'b1;
+        check_status("SEARCH refused for its size", 0, PHASE_IDLE, 0, 1);
+        command(CMD_ACQUIRE);
+        check_status("ACQUIRE refused for its size", 0, PHASE_IDLE, 0, 1);
+
+        // The core keeps DONE. After the release the first read shows CORE_READY alone, and the core's
+        // fields return with the first status copy, at ring edge 9 (edge 0 the last before the release).
+        stage = "ring reset with DONE";
+        ring_reset_with_read(RELEASE_EDGES + 2, status);
+        if (status !== 32'h0000_0008) fail($sformatf("STATUS 0x%08h in the first ring cycle after the ring reset, expected 0x00000008", status));
+        check_status("after the ring reset", 0, PHASE_IDLE, 0, 1);
+        $display("done: STATUS 0x%08h in the first ring cycle after a ring reset, 0x%08h at the next read", status, last_status);
+        ring_reset_with_read(RELEASE_EDGES + 5, status);
+        if (status !== 32'h0000_0008) fail($sformatf("STATUS 0x%08h at ring edge 9 after the ring reset, expected 0x00000008", status));
+        ring_reset_with_read(RELEASE_EDGES + 6, status);
+        if (status !== last_status) fail($sformatf("STATUS 0x%08h at ring edge 10 after the ring reset, expected 0x%08h", status, last_status));
+        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], good_size);
+
+        // DONE stays while the SEARCH waits for the core, and goes when the core takes it
+        stage = "SEARCH after DONE";
+        @(negedge clk);
+        clk_hold = 1'b1;
+        #2.0;
+        command_no_wait(CMD_SEARCH);
+        check_status("SEARCH pending", 0, PHASE_IDLE, 1, 1);
+        command_no_wait(CMD_ABORT);
+        error_model[ERR_PENDING] = 1'b1;
+        check_status("ABORT refused while pending", 0, PHASE_IDLE, 1, 1);
+        clk_hold = 1'b0;
+        wait_not_pending();
+        if (last_status[0] !== 1'b1 || last_status[6] !== 1'b0) fail($sformatf("STATUS 0x%08h as PENDING falls after the SEARCH, expected BUSY 1 and DONE 0", last_status));
+        check_status("SEARCH taken", 1, PHASE_CODE_LOAD, 0, 1);
+        clear_errors();
+
+        stage = "ABORT mid-search";
+        wait_phase(PHASE_SEARCH, 400, "SEARCH");
+        repeat (6000) @(posedge clk);
+        check_status("mid-search", 1, PHASE_SEARCH, 0, 1);
+        command(CMD_ABORT);
+        check_status("ABORT mid-search", 0, PHASE_IDLE, 0, 1);
+
+        stage = "end of a SEARCH";
+        command(CMD_SEARCH);
+        search_cycle = longint'($floor(clk_coordinate(write_time)));
+        expect_burst(BURST_WINDOW, search_cycle, search_cycle + 2 * PASS_CYCLES, 1'b0, 0, tag_model);
+        check_status("SEARCH", 1, PHASE_CODE_LOAD, 0, 1);
+        wait_phase(PHASE_SEARCH, 400, "SEARCH");
+        watch_search_end(cycle + SNAPSHOT_SAMPLES - 200, burst_count - 1, "SEARCH");
+        done_model = 1'b1;
+        check_status("after the SEARCH", 0, PHASE_IDLE, 0, 1);
+
+        stage = "ABORT after DONE";
+        command(CMD_ABORT);
+        check_status("ABORT while idle", 0, PHASE_IDLE, 0, 1);
+        $display("done: ends of an ACQUIRE and a SEARCH, refusals, CLEAR, ring reset, pending SEARCH, ABORTs done");
+    endtask
+
+    // Core resets with DONE set and in mid-search, and the take of an ACQUIRE after DONE
+    task automatic test_done_resets();
+        int beats;
+        longint last_sample;
+
+        load_case("workload", 0, 0, 1'b0, beats);
+        arm_watchdog(200000);
+        start_up();
+        write_setup(setup_words[0][31:0], setup_words[1][31:0], setup_words[2][31:0], search_size(1, int'(setup_words[3][15:8]), 1));
+
+        stage = "core reset with DONE";
+        acquire_known(1, 0, 1'b0, last_sample);
+        wait_bursts_done();
+        wait_cycle(burst_last_seen[burst_count - 1] + 200);
+        done_model = 1'b1;
+        check_status("first search done", 0, PHASE_IDLE, 0, 1);
+        core_reset_with_read("core reset with DONE");
+
+        stage = "ACQUIRE after DONE";
+        acquire_known(1, 0, 1'b0, last_sample);
+        wait_bursts_done();
+        wait_cycle(burst_last_seen[burst_count - 1] + 200);
+        done_model = 1'b1;
+        check_status("second search done", 0, PHASE_IDLE, 0, 1);
+        command(CMD_ACQUIRE);
+        snap_valid_model = 1'b0;
+        check_status("ACQUIRE taken after DONE", 1, PHASE_CAPTURE, 0, 1);
+        snap_start_model = port_count;
+        feed_snapshot(-1, 0, last_sample);
+        snap_valid_model = 1'b1;
+        tag_model = tag_model + 8'd1;
+
+        stage = "core reset mid-search";
+        wait_cycle(last_sample + START_WAIT + 5000);
+        check_status("mid-search", 1, PHASE_SEARCH, 0, 1);
+        core_reset_with_read("core reset mid-search");
+        $display("done_resets: core resets with DONE and in mid-search, ACQUIRE after DONE done");
+    endtask
+
     // Main
     initial begin : main
         rst_n = 1'b1;
@@ -2000,6 +2260,8 @@
             "core_reset": test_core_reset();
             "ring_reset": test_ring_reset();
             "ring":       test_ring();
+            "done":       test_done();
+            "done_resets": test_done_resets();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         stage = "end";
--- a/tb/rime_acq_probes.sv
+++ b/tb/rime_acq_probes.sv
@@ -21,6 +21,7 @@
     input logic       pre_valid,
     input logic [1:0] pre_code,
     input logic       cmd_valid,
+    input logic [1:0] cmd_code,
     input logic       cmd_take,
     input logic       ring_command_pending,
     input logic       ring_refused_valid,
@@ -183,6 +184,45 @@
         end
     end
 
+    // Core DONE, phase code 1 while not busy, against its definition: set at the edge where BUSY falls
+    // without an ABORT, cleared at the take of an ABORT or an accepted command and in reset, and kept
+    // otherwise. Values read here were registered at the edge before, and search_start marks an accepted
+    // take at that edge.
+    bit done_expected = 1'b0;
+    bit done_busy_before = 1'b0;
+    bit done_flush_before = 1'b0;
+    bit done_abort_before = 1'b0;
+    bit done_reset_before = 1'b1;
+    int done_rises = 0;
+    int done_falls = 0;
+    bit done_failed = 1'b0;
+
+    always @(posedge clk) begin
+        bit done_now;
+        bit expected;
+        done_now = stat_busy === 1'b0 && stat_phase === 2'd1;
+        if (done_reset_before) begin
+            expected = 1'b0;
+        end else if (done_busy_before && stat_busy === 1'b0 && !done_flush_before) begin
+            expected = 1'b1;
+        end else if (done_abort_before || search_start === 1'b1) begin
+            expected = 1'b0;
+        end else begin
+            expected = done_expected;
+        end
+        if (done_now !== expected && !done_failed) begin
+            fail($sformatf("core DONE %0d at edge %0d, expected %0d (busy %b phase %0d)", done_now, rime_acq_tb.cycle - 1, expected, stat_busy, stat_phase));
+            done_failed = 1'b1;
+        end
+        if (expected && !done_expected) done_rises++;
+        if (!expected && done_expected) done_falls++;
+        done_expected = expected;
+        done_busy_before = stat_busy === 1'b1;
+        done_flush_before = flush === 1'b1;
+        done_abort_before = cmd_valid === 1'b1 && cmd_take === 1'b0 && cmd_code === 2'd3;
+        done_reset_before = rst_sync_n !== 1'b1;
+    end
+
     // Take edge that the bench predicts for a command, and the state of the handshake at a reset after it
     longint take_open = -1;
     longint take_last_predicted = -1;
@@ -347,6 +387,7 @@
         period = rime_acq_tb.clk_period;
         $display("probe: %0d pass preloads, %0d reset changes on clock edges, %0d predicted takes, %0d predicted refusals",
                  preloads_checked, reset_changes_checked, takes_predicted, refusals_predicted);
+        $display("probe: core DONE rose %0d and fell %0d times, each at its edge", done_rises, done_falls);
         for (int n = 0; n < 4; n++) begin
             if (latency_count[n] > 0) begin
                 $display("probe: crossing %s: %0.2f to %0.2f ns, %0.2f to %0.2f ring_clk, %0.1f to %0.1f clk cycles (%0d seen)",
@@ -392,6 +433,7 @@
     .pre_valid            (pre_valid),
     .pre_code             (pre_code),
     .cmd_valid            (cmd_valid),
+    .cmd_code             (cmd_code),
     .cmd_take             (cmd_take),
     .ring_command_pending (ring_command_pending),
     .ring_refused_valid   (ring_refused_valid),
