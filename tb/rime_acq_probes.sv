// Checks of rime_acq_tb on internal signals of the RTL, bound into rime_acq by make verify-probes
`timescale 1ns/1ps

module rime_acq_probes (
    input logic       clk,
    input logic       rst_n,
    input logic       ring_clk,
    input logic       ring_rst_n,
    input logic       test_mode,
    input logic       rpt_valid,
    input logic [1:0] rpt_rank,
    input logic       rst_sync_n,
    input logic       ring_rst_sync_n,
    input logic       search_start,
    input logic       flush,
    input logic       stat_busy,
    input logic [1:0] stat_phase,
    input logic       snap_valid,
    input logic       ws_valid,
    input logic       ws_pass_first,
    input logic       pre_valid,
    input logic [1:0] pre_code,
    input logic       cmd_valid,
    input logic       cmd_take,
    input logic       ring_command_pending,
    input logic       ring_refused_valid,
    input logic       ring_status_busy,
    input logic       ring_core_ready,
    input logic       withdraw,
    input logic       command_waiting,
    input logic       command_request,
    input logic       command_ack_sync
);

    localparam int SAMPLES = 20460;
    localparam real RING_PERIOD = 20.0;

    function automatic void fail(string message);
        rime_acq_tb.fail({"probe: ", message});
    endfunction

    // Reports: no burst may start after an ABORT take or a core reset until the next search is taken,
    // and no beat is registered at an edge where the core is in reset
    longint report_block_cycle = -1;
    string  report_block_reason = "";
    bit     reset_at_edge = 1'b0;
    int     report_beat = 0;

    always @(posedge clk) begin
        reset_at_edge = rst_sync_n !== 1'b1;
        if (search_start === 1'b1) report_block_cycle = -1;
        if (flush === 1'b1 && report_block_cycle < 0) begin
            report_block_cycle = rime_acq_tb.cycle;
            report_block_reason = "ABORT taken";
        end
        if (reset_at_edge && report_block_cycle < 0) begin
            report_block_cycle = rime_acq_tb.cycle;
            report_block_reason = "core reset";
        end
    end

    always @(posedge rime_acq_tb.sample_tick) begin
        if (rime_acq_tb.core_checks_on && rpt_valid === 1'b1) begin
            if (reset_at_edge) fail($sformatf("report beat rank %0d registered at an edge with rst_sync_n low", rpt_rank));
            if (report_beat == 0 && report_block_cycle >= 0 && rime_acq_tb.cycle > report_block_cycle) begin
                fail($sformatf("report burst starts at cycle %0d after %s at edge %0d", rime_acq_tb.cycle, report_block_reason, report_block_cycle));
            end
            report_beat = (report_beat + 1) % 4;
        end else begin
            report_beat = 0;
        end
    end

    // Each domain's reset may change only with a rising edge of its own clock, unless test_mode bypasses it
    real clk_rise_time = -1.0;
    real ring_rise_time = -1.0;
    real test_mode_time = -1.0;
    int  reset_changes_checked = 0;

    always @(posedge clk) clk_rise_time = $realtime;
    always @(posedge ring_clk) ring_rise_time = $realtime;
    always @(test_mode) test_mode_time = $realtime;

    function automatic void check_reset_edge(string name, string clock, logic value, real rise_time);
        if ($realtime == 0.0 || test_mode !== 1'b0 || test_mode_time == $realtime) return;
        reset_changes_checked++;
        if (rise_time != $realtime) begin
            fail($sformatf("%s went to %b at %0.3f ns, not at a rising edge of %s (last one at %0.3f ns)",
                           name, value, $realtime, clock, rise_time));
        end
    endfunction

    always @(rst_sync_n) check_reset_edge("rst_sync_n", "clk", rst_sync_n, clk_rise_time);
    always @(ring_rst_sync_n) check_reset_edge("ring_rst_sync_n", "ring_clk", ring_rst_sync_n, ring_rise_time);

    // Preload stream of every pass against the model's replica, for each preload plan of the bench. Values
    // with pre_valid in a pass's ws_pass_first cycle shift in at the same edge as the copy, so they belong
    // to the next pass.
    int         plan = 0;
    int         preload_order = 0;
    int         preload_seen = 0;
    logic [1:0] preload_values [0:255];
    int         preloads_checked = 0;

    function automatic int plan_bins();
        return int'(rime_acq_tb.plan_size[plan][7:0]);
    endfunction

    function automatic int plan_passes();
        return int'(rime_acq_tb.plan_size[plan][23:16]);
    endfunction

    function automatic logic [1:0] replica_at(int position);
        return rime_acq_tb.plan_other[plan] ? rime_acq_tb.other_replica[position][1:0] : rime_acq_tb.replica_codes[position][1:0];
    endfunction

    function automatic void check_pass_preload();
        int lanes;
        int bin;
        int pass_index;
        int origin;
        int position;
        lanes = rime_acq_tb.lanes;
        if (preload_order >= plan_bins() * plan_passes()) begin
            fail($sformatf("pass %0d starts, the search has %0d", preload_order, plan_bins() * plan_passes()));
        end else begin
            bin = preload_order / plan_passes();
            pass_index = int'(rime_acq_tb.plan_size[plan][15:8]) + preload_order % plan_passes();
            origin = ((-(pass_index * lanes) - (lanes - 1)) % SAMPLES + SAMPLES) % SAMPLES;
            if (preload_seen != lanes) begin
                fail($sformatf("preload of pass %0d in bin %0d: %0d values, expected %0d", pass_index, bin, preload_seen, lanes));
            end else begin
                for (int n = 0; n < lanes; n++) begin
                    position = (origin + n) % SAMPLES;
                    if (preload_values[n] !== replica_at(position)) begin
                        fail($sformatf("preload of pass %0d in bin %0d: value %0d is %b, expected r[%0d] = %b",
                                       pass_index, bin, n, preload_values[n], position, replica_at(position)));
                        break;
                    end
                end
            end
            preloads_checked++;
        end
        preload_order++;
        preload_seen = 0;
    endfunction

    function automatic void close_plan();
        if (preload_order != plan_bins() * plan_passes()) begin
            fail($sformatf("%0d passes started, the search has %0d", preload_order, plan_bins() * plan_passes()));
        end
        if (preload_seen != 0) fail($sformatf("%0d preload values after the last pass", preload_seen));
        preload_order = 0;
        preload_seen = 0;
        plan++;
    endfunction

    always @(posedge clk) begin
        while (plan < rime_acq_tb.plans_closed) close_plan();
        if (plan < rime_acq_tb.plans_opened) begin
            if (ws_valid === 1'b1 && ws_pass_first === 1'b1) check_pass_preload();
            if (pre_valid === 1'b1) begin
                if (preload_seen < 256) preload_values[preload_seen] = pre_code;
                preload_seen++;
            end
        end
    end

    // Core BUSY is registered 0 at the edge the bench names; core flops read here hold the edge before
    bit     busy_at_edge = 1'b0;
    longint busy_fall_cycle = -1;
    longint busy_fall_checked = -1;

    always @(posedge clk) begin
        if (busy_at_edge && stat_busy !== 1'b1) busy_fall_cycle = rime_acq_tb.cycle - 1;
        busy_at_edge = stat_busy === 1'b1;
        if (rime_acq_tb.busy_fall_expected >= 0 && rime_acq_tb.busy_fall_expected != busy_fall_checked
            && rime_acq_tb.cycle >= rime_acq_tb.busy_fall_expected + 20) begin
            if (busy_fall_cycle != rime_acq_tb.busy_fall_expected) begin
                fail($sformatf("core BUSY registered 0 at edge %0d, the last beat at edge %0d", busy_fall_cycle, rime_acq_tb.busy_fall_expected));
            end
            busy_fall_checked = rime_acq_tb.busy_fall_expected;
        end
    end

    // Take edge that the bench predicts for a command, and the state of the handshake at a reset after it
    longint take_open = -1;
    longint take_last_predicted = -1;
    int     takes_predicted = 0;
    int     withdraw_request = -1;
    int     take_trials_seen = 0;

    always @(posedge clk) begin
        if (rime_acq_tb.take_predicted != take_last_predicted) begin
            take_last_predicted = rime_acq_tb.take_predicted;
            take_open = take_last_predicted;
            withdraw_request = -1;
        end
        if (take_open >= 0) begin
            if (cmd_valid === 1'b1 && cmd_take === 1'b0) begin
                if (rime_acq_tb.cycle != take_open) fail($sformatf("command taken at edge %0d, the bench predicted %0d", rime_acq_tb.cycle, take_open));
                takes_predicted++;
                take_open = -1;
            end else if (rime_acq_tb.cycle > take_open) begin
                fail($sformatf("no command taken at the predicted edge %0d", take_open));
                take_open = -1;
            end
        end
        if (rime_acq_tb.take_reset_trials != take_trials_seen) begin
            take_trials_seen = rime_acq_tb.take_reset_trials;
            if (withdraw_request < 0) fail("the ring never saw core_ready low");
            if (withdraw_request == 1 && rime_acq_tb.take_reset_dropped !== 1'b1) begin
                fail("ERR_DROPPED 0, but the ring still held the request when it saw core_ready low");
            end
            $display("probe: reset %0d edges after the take, request at the ring until core_ready low %0d, ERR_DROPPED %0d",
                     rime_acq_tb.take_reset_offset, withdraw_request, rime_acq_tb.take_reset_dropped);
        end
    end

    always @(negedge rst_n) begin
        if (take_last_predicted >= 0 && rime_acq_tb.cycle == take_last_predicted + rime_acq_tb.take_reset_offset) begin
            if (!(command_request === 1'b1 && command_ack_sync !== 1'b1)) begin
                fail($sformatf("reset %0d edges after the take came after the ring had the acknowledge", rime_acq_tb.take_reset_offset));
            end
        end
    end

    always @(posedge ring_clk) begin
        if (take_last_predicted >= 0 && withdraw_request < 0 && withdraw === 1'b1) begin
            withdraw_request = (command_waiting === 1'b1 || command_request === 1'b1) ? 1 : 0;
        end
    end

    // The core stays idle in the window the bench names after a reset
    longint quiet_failed = -1;

    always @(posedge clk) begin
        if (rime_acq_tb.cycle > rime_acq_tb.quiet_from && rime_acq_tb.cycle <= rime_acq_tb.quiet_until
            && quiet_failed != rime_acq_tb.quiet_from) begin
            if (stat_busy !== 1'b0 || stat_phase !== 2'd0 || snap_valid !== 1'b0) begin
                fail($sformatf("core active %0d cycles after the reset: busy %b phase %0d snapshot valid %b",
                               rime_acq_tb.cycle - rime_acq_tb.quiet_from - 1, stat_busy, stat_phase, snap_valid));
                quiet_failed = rime_acq_tb.quiet_from;
            end
        end
    end

    // Ring edge at which a refusal sets its error bits, against the bench's prediction
    longint refusal_open = -1;
    longint refusal_last_predicted = -1;
    int     refusals_predicted = 0;
    int     refusals_at_clear = 0;

    always @(posedge ring_clk) begin
        if (rime_acq_tb.refusal_predicted != refusal_last_predicted) begin
            refusal_last_predicted = rime_acq_tb.refusal_predicted;
            refusal_open = refusal_last_predicted;
        end
        if (refusal_open >= 0) begin
            if (ring_refused_valid === 1'b1) begin
                if (rime_acq_tb.ring_cycle != refusal_open) begin
                    fail($sformatf("refusal sets its errors at ring edge %0d, the bench predicted %0d", rime_acq_tb.ring_cycle, refusal_open));
                end
                refusals_predicted++;
                refusal_open = -1;
            end else if (rime_acq_tb.ring_cycle > refusal_open) begin
                fail($sformatf("no refusal at the predicted ring edge %0d", refusal_open));
                refusal_open = -1;
            end
        end
    end

    // Crossing latencies seen in the run
    real take_time = -1.0;
    real busy_change_time = -1.0;
    real core_reset_start_time = -1.0;
    real core_reset_end_time = -1.0;
    real ring_reset_end_time = -1.0;
    real control_write_used = -1.0;
    real latency_low [0:3] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
    real latency_high [0:3] = '{0.0, 0.0, 0.0, 0.0};
    int  latency_count [0:3] = '{0, 0, 0, 0};

    function automatic void note_latency(int which, real value);
        if (value < latency_low[which]) latency_low[which] = value;
        if (value > latency_high[which]) latency_high[which] = value;
        latency_count[which]++;
    endfunction

    always @(posedge cmd_valid) begin
        if (rime_acq_tb.control_write_time >= 0.0 && rime_acq_tb.control_write_time != control_write_used) begin
            note_latency(0, $realtime - rime_acq_tb.control_write_time);
        end
        control_write_used = rime_acq_tb.control_write_time;
    end

    always @(posedge clk) begin
        if (cmd_valid === 1'b1 && cmd_take === 1'b0) take_time = $realtime;
    end

    always @(negedge ring_command_pending) begin
        if (take_time >= 0.0 && ring_rst_sync_n === 1'b1 && withdraw !== 1'b1) note_latency(1, $realtime - take_time);
        take_time = -1.0;
    end

    // Registers are read at the next edge of their clock, so a change is dated to the edge before
    logic core_busy_seen = 1'b0;
    logic ring_busy_seen = 1'b0;
    logic ring_ready_seen = 1'b0;
    real  previous_clk_edge = -1.0;
    real  previous_ring_edge = -1.0;

    always @(posedge clk) begin
        if (stat_busy !== core_busy_seen && previous_clk_edge >= 0.0) busy_change_time = previous_clk_edge;
        core_busy_seen = stat_busy;
        previous_clk_edge = $realtime;
    end

    always @(negedge rst_n) core_reset_start_time = $realtime;
    always @(posedge rst_n) core_reset_end_time = $realtime;
    always @(posedge ring_rst_n) ring_reset_end_time = $realtime;

    always @(posedge ring_clk) begin
        if (ring_status_busy !== ring_busy_seen) begin
            if (busy_change_time >= 0.0 && ring_rst_sync_n === 1'b1) note_latency(2, previous_ring_edge - busy_change_time);
            busy_change_time = -1.0;
        end
        if (ring_core_ready === 1'b1 && ring_ready_seen !== 1'b1) begin
            if (core_reset_end_time >= 0.0 && ring_reset_end_time < core_reset_end_time) begin
                note_latency(3, previous_ring_edge - core_reset_end_time);
                $display("probe: core reset of %0.1f ns, CORE_READY %0.2f ring_clk after its end",
                         core_reset_end_time - core_reset_start_time, (previous_ring_edge - core_reset_end_time) / RING_PERIOD);
            end
            core_reset_end_time = -1.0;
        end
        ring_busy_seen = ring_status_busy;
        ring_ready_seen = ring_core_ready;
        previous_ring_edge = $realtime;
    end

    // Summary, printed while the bench winds down so that a late failure still counts
    bit summary_done = 1'b0;

    function automatic void print_summary();
        string names [0:3] = '{"CONTROL d3 to cmd_valid", "take to PENDING low", "core BUSY to ring BUSY", "core reset end to CORE_READY"};
        real period;
        period = rime_acq_tb.clk_period;
        $display("probe: %0d pass preloads, %0d reset changes on clock edges, %0d predicted takes, %0d predicted refusals",
                 preloads_checked, reset_changes_checked, takes_predicted, refusals_predicted);
        for (int n = 0; n < 4; n++) begin
            if (latency_count[n] > 0) begin
                $display("probe: crossing %s: %0.2f to %0.2f ns, %0.2f to %0.2f ring_clk, %0.1f to %0.1f clk cycles (%0d seen)",
                         names[n], latency_low[n], latency_high[n], latency_low[n] / RING_PERIOD,
                         latency_high[n] / RING_PERIOD, latency_low[n] / period, latency_high[n] / period, latency_count[n]);
            end
        end
    endfunction

    always @(posedge clk) begin
        if (rime_acq_tb.run_closing && !summary_done) begin
            while (plan < rime_acq_tb.plans_closed) close_plan();
            if (take_open >= 0) fail($sformatf("no command taken at the predicted edge %0d", take_open));
            if (refusal_open >= 0) fail($sformatf("no refusal at the predicted ring edge %0d", refusal_open));
            print_summary();
            summary_done = 1'b1;
        end
    end

    final begin
        if (!summary_done) $display("BENCH FAIL probe: the bench ended before the probe summary");
    end

endmodule

bind rime_acq rime_acq_probes probes (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (test_mode),
    .rpt_valid            (rpt_valid),
    .rpt_rank             (rpt_rank),
    .rst_sync_n           (rst_sync_n),
    .ring_rst_sync_n      (ring_rst_sync_n),
    .search_start         (search_start),
    .flush                (flush),
    .stat_busy            (stat_busy),
    .stat_phase           (stat_phase),
    .snap_valid           (snap_valid),
    .ws_valid             (ws_valid),
    .ws_pass_first        (ws_pass_first),
    .pre_valid            (pre_valid),
    .pre_code             (pre_code),
    .cmd_valid            (cmd_valid),
    .cmd_take             (cmd_take),
    .ring_command_pending (ring_command_pending),
    .ring_refused_valid   (ring_refused_valid),
    .ring_status_busy     (ring_status_busy),
    .ring_core_ready      (ring_core_ready),
    .withdraw             (u_cdc.withdraw),
    .command_waiting      (u_cdc.command_waiting),
    .command_request      (u_cdc.command_request),
    .command_ack_sync     (u_cdc.command_ack_sync)
);
