// Rime-ACQ, GPS L2 CM acquisition engine: top level
module rime_acq #(
    parameter int LANES = 112
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        smp_valid,
    input  logic [3:0]  smp_i,
    input  logic [3:0]  smp_q,

    output logic        rpt_valid,
    output logic [1:0]  rpt_rank,
    output logic [14:0] rpt_delay,
    output logic [7:0]  rpt_bin,
    output logic [31:0] rpt_metric,
    output logic [7:0]  rpt_tag,
    output logic        rpt_last,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        scan_en,
    input  logic        test_mode,
    // Scan chains are stitched after synthesis, which connects scan_in and drives scan_out
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0] scan_out
);

    // Reset synchronizers
    logic rst_sync_n;
    logic ring_rst_sync_n;

    rime_reset_sync u_rst_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_sync_n)
    );

    rime_reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_sync_n)
    );

    // Core command interface
    logic        cmd_valid;
    logic [1:0]  cmd_code;
    logic [26:0] cfg_code_init;
    logic [31:0] cfg_dop_start;
    logic [31:0] cfg_dop_step;
    logic [7:0]  cfg_bin_count;
    logic [7:0]  cfg_pass_first;
    logic [7:0]  cfg_pass_count;
    logic        cmd_take;
    logic [2:0]  cmd_refused;
    logic        stat_busy;
    logic [1:0]  stat_phase;
    logic        stat_snap_valid;
    logic [7:0]  stat_tag;
    logic [31:0] stat_snap_start;

    // Sequencer controls
    logic        capture_start;
    logic        capture_done;
    logic        code_start;
    logic [26:0] code_init;
    logic        code_done;
    logic        flush;
    logic        read_valid;
    logic [14:0] read_index;
    logic [3:0]  read_flags;
    logic [31:0] frequency;
    logic        lane_start;
    logic        preload_start;
    logic [14:0] prepare_base;

    // Snapshot status
    logic        snap_valid;
    logic [7:0]  capture_tag;
    logic [31:0] snap_start;

    // West/east boundary
    logic        ws_valid;
    logic [3:0]  ws_i;
    logic [3:0]  ws_q;
    logic        ws_seg_first;
    logic        ws_seg_last;
    logic        ws_pass_first;
    logic        ws_pass_last;
    logic [1:0]  ws_code;
    logic        pre_valid;
    logic [1:0]  pre_code;
    logic [14:0] pass_base;
    logic [7:0]  pass_bin;
    logic        search_start;
    logic [7:0]  snap_tag;
    /* verilator lint_off SYMRSVDWORD */
    logic        abort;
    /* verilator lint_on SYMRSVDWORD */

    // Sequencer
    rime_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .cmd_valid       (cmd_valid),
        .cmd_code        (cmd_code),
        .cfg_code_init   (cfg_code_init),
        .cfg_dop_start   (cfg_dop_start),
        .cfg_dop_step    (cfg_dop_step),
        .cfg_bin_count   (cfg_bin_count),
        .cfg_pass_first  (cfg_pass_first),
        .cfg_pass_count  (cfg_pass_count),
        .cmd_take        (cmd_take),
        .cmd_refused     (cmd_refused),
        .capture_start   (capture_start),
        .capture_done    (capture_done),
        .snap_valid      (snap_valid),
        .snap_tag_in     (capture_tag),
        .snap_start      (snap_start),
        .code_start      (code_start),
        .code_init       (code_init),
        .code_done       (code_done),
        .flush           (flush),
        .read_valid      (read_valid),
        .read_index      (read_index),
        .read_flags      (read_flags),
        .frequency       (frequency),
        .lane_start      (lane_start),
        .preload_start   (preload_start),
        .prepare_base    (prepare_base),
        .pass_base       (pass_base),
        .pass_bin        (pass_bin),
        .search_start    (search_start),
        .snap_tag        (snap_tag),
        .abort           (abort),
        .stat_busy       (stat_busy),
        .stat_phase      (stat_phase),
        .stat_snap_valid (stat_snap_valid),
        .stat_tag        (stat_tag),
        .stat_snap_start (stat_snap_start)
    );

    // Capture and snapshot
    logic        snapshot_write_valid;
    logic [3:0]  snapshot_write_bank;
    logic [7:0]  snapshot_write_addr;
    logic [63:0] snapshot_write_data;
    logic        sample_valid;
    logic [7:0]  sample;
    logic [3:0]  sample_flags;

    rime_capture u_capture (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .scan_en       (scan_en),
        .smp_valid     (smp_valid),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .capture_start (capture_start),
        .flush         (flush),
        .capture_done  (capture_done),
        .write_valid   (snapshot_write_valid),
        .write_bank    (snapshot_write_bank),
        .write_addr    (snapshot_write_addr),
        .write_data    (snapshot_write_data),
        .snap_valid    (snap_valid),
        .snap_tag      (capture_tag),
        .snap_start    (snap_start)
    );

    rime_snapshot u_snapshot (
        .clk          (clk),
        .rst_sync_n   (rst_sync_n),
        .write_valid  (snapshot_write_valid),
        .write_bank   (snapshot_write_bank),
        .write_addr   (snapshot_write_addr),
        .write_data   (snapshot_write_data),
        .read_valid   (read_valid),
        .read_index   (read_index),
        .read_flags   (read_flags),
        .flush        (flush),
        .sample_valid (sample_valid),
        .sample       (sample),
        .sample_flags (sample_flags)
    );

    // Code generator, code RAM and code reader
    logic        code_write_valid;
    logic [7:0]  code_write_addr;
    logic [63:0] code_write_data;
    logic        code_ram_ce;
    logic        code_ram_we;
    logic [7:0]  code_ram_addr;
    logic [63:0] code_ram_wdata;
    logic [63:0] code_ram_rdata;

    rime_code_gen u_code_gen (
        .clk         (clk),
        .rst_sync_n  (rst_sync_n),
        .code_start  (code_start),
        .code_init   (code_init),
        .flush       (flush),
        .code_done   (code_done),
        .write_valid (code_write_valid),
        .write_addr  (code_write_addr),
        .write_data  (code_write_data)
    );

    rime_sram_256x64 u_code_ram (
        .clk   (clk),
        .ce    (code_ram_ce),
        .we    (code_ram_we),
        .addr  (code_ram_addr),
        .wdata (code_ram_wdata),
        .rdata (code_ram_rdata)
    );

    rime_code_reader #(
        .LANES (LANES)
    ) u_code_reader (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .gen_write_valid (code_write_valid),
        .gen_write_addr  (code_write_addr),
        .gen_write_data  (code_write_data),
        .ram_ce          (code_ram_ce),
        .ram_we          (code_ram_we),
        .ram_addr        (code_ram_addr),
        .ram_wdata       (code_ram_wdata),
        .ram_rdata       (code_ram_rdata),
        .lane_start      (lane_start),
        .preload_start   (preload_start),
        .prepare_base    (prepare_base),
        .read_valid      (read_valid),
        .flush           (flush),
        .ws_code         (ws_code),
        .pre_valid       (pre_valid),
        .pre_code        (pre_code)
    );

    // Carrier wipe-off
    rime_wipeoff u_wipeoff (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .scan_en       (scan_en),
        .read_valid    (read_valid),
        .read_first    (read_flags[2]),
        .frequency     (frequency),
        .flush         (flush),
        .sample_valid  (sample_valid),
        .sample        (sample),
        .sample_flags  (sample_flags),
        .ws_valid      (ws_valid),
        .ws_i          (ws_i),
        .ws_q          (ws_q),
        .ws_seg_first  (ws_seg_first),
        .ws_seg_last   (ws_seg_last),
        .ws_pass_first (ws_pass_first),
        .ws_pass_last  (ws_pass_last)
    );

    // Register ring and crossing to the core
    logic        ring_command_start;
    logic [1:0]  ring_command_code;
    logic [26:0] ring_code_init;
    logic [31:0] ring_dop_start;
    logic [31:0] ring_dop_step;
    logic [23:0] ring_search_size;
    logic        ring_command_pending;
    logic        ring_core_ready;
    logic        ring_command_dropped;
    logic        ring_refused_valid;
    logic [2:0]  ring_refused;
    logic        ring_status_busy;
    logic [1:0]  ring_status_phase;
    logic        ring_status_snap_valid;
    logic [7:0]  ring_status_tag;
    logic [31:0] ring_status_snap_start;

    rime_ring_node #(
        .LANES (LANES)
    ) u_ring_node (
        .ring_clk               (ring_clk),
        .ring_rst_sync_n        (ring_rst_sync_n),
        .ring_in_valid          (ring_in_valid),
        .ring_in_data           (ring_in_data),
        .ring_out_valid         (ring_out_valid),
        .ring_out_data          (ring_out_data),
        .ring_command_start     (ring_command_start),
        .ring_command_code      (ring_command_code),
        .ring_code_init         (ring_code_init),
        .ring_dop_start         (ring_dop_start),
        .ring_dop_step          (ring_dop_step),
        .ring_search_size       (ring_search_size),
        .ring_command_pending   (ring_command_pending),
        .ring_core_ready        (ring_core_ready),
        .ring_command_dropped   (ring_command_dropped),
        .ring_refused_valid     (ring_refused_valid),
        .ring_refused           (ring_refused),
        .ring_status_busy       (ring_status_busy),
        .ring_status_phase      (ring_status_phase),
        .ring_status_snap_valid (ring_status_snap_valid),
        .ring_status_tag        (ring_status_tag),
        .ring_status_snap_start (ring_status_snap_start)
    );

    rime_cdc u_cdc (
        .clk                    (clk),
        .rst_sync_n             (rst_sync_n),
        .ring_clk               (ring_clk),
        .ring_rst_sync_n        (ring_rst_sync_n),
        .ring_command_start     (ring_command_start),
        .ring_command_code      (ring_command_code),
        .ring_code_init         (ring_code_init),
        .ring_dop_start         (ring_dop_start),
        .ring_dop_step          (ring_dop_step),
        .ring_search_size       (ring_search_size),
        .ring_command_pending   (ring_command_pending),
        .ring_core_ready        (ring_core_ready),
        .ring_command_dropped   (ring_command_dropped),
        .ring_refused_valid     (ring_refused_valid),
        .ring_refused           (ring_refused),
        .ring_status_busy       (ring_status_busy),
        .ring_status_phase      (ring_status_phase),
        .ring_status_snap_valid (ring_status_snap_valid),
        .ring_status_tag        (ring_status_tag),
        .ring_status_snap_start (ring_status_snap_start),
        .cmd_valid              (cmd_valid),
        .cmd_code               (cmd_code),
        .cfg_code_init          (cfg_code_init),
        .cfg_dop_start          (cfg_dop_start),
        .cfg_dop_step           (cfg_dop_step),
        .cfg_bin_count          (cfg_bin_count),
        .cfg_pass_first         (cfg_pass_first),
        .cfg_pass_count         (cfg_pass_count),
        .cmd_take               (cmd_take),
        .cmd_refused            (cmd_refused),
        .stat_busy              (stat_busy),
        .stat_phase             (stat_phase),
        .stat_snap_valid        (stat_snap_valid),
        .stat_tag               (stat_tag),
        .stat_snap_start        (stat_snap_start)
    );

    // East side: broadcast, lane array, combiner, sorter and report
    localparam int LANE_GROUPS = LANES / 16;

    logic [LANE_GROUPS-1:0]         group_valid;
    logic [LANE_GROUPS-1:0]         group_pass_first;
    logic [LANE_GROUPS-1:0]         group_preload_valid;
    logic [1:0]                     first_code;
    logic [1:0]                     first_preload;
    logic [LANES/4-1:0]             subgroup_valid;
    logic [LANES/4-1:0]             subgroup_segment_first;
    logic [LANES/4-1:0]             subgroup_segment_last;
    logic [LANES-1:0]               subgroup_i;
    logic [LANES-1:0]               subgroup_q;
    logic                           drain_segment_last;
    logic                           drain_pass_first;
    logic                           drain_shift;
    // The last group's code and preload outputs end their chains
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANE_GROUPS:0][1:0]      code_chain;
    logic [LANE_GROUPS:0][1:0]      preload_chain;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [LANE_GROUPS:0][27:0]     shadow_chain;
    logic                           candidate_valid;
    logic [31:0]                    candidate_metric;
    logic [7:0]                     candidate_bin;
    logic [14:0]                    candidate_delay;
    logic                           pass_done;
    logic [3:0]                     slot_valid;
    logic [127:0]                   slot_metric;
    logic [31:0]                    slot_bin;
    logic [59:0]                    slot_delay;

    // Group and subgroup registers
    rime_broadcast #(
        .LANES (LANES)
    ) u_broadcast (
        .clk                    (clk),
        .rst_sync_n             (rst_sync_n),
        .ws_valid               (ws_valid),
        .ws_i                   (ws_i),
        .ws_q                   (ws_q),
        .ws_seg_first           (ws_seg_first),
        .ws_seg_last            (ws_seg_last),
        .ws_pass_first          (ws_pass_first),
        .ws_code                (ws_code),
        .pre_valid              (pre_valid),
        .pre_code               (pre_code),
        .group_valid            (group_valid),
        .group_pass_first       (group_pass_first),
        .group_preload_valid    (group_preload_valid),
        .first_code             (first_code),
        .first_preload          (first_preload),
        .subgroup_valid         (subgroup_valid),
        .subgroup_segment_first (subgroup_segment_first),
        .subgroup_segment_last  (subgroup_segment_last),
        .subgroup_i             (subgroup_i),
        .subgroup_q             (subgroup_q),
        .drain_segment_last     (drain_segment_last),
        .drain_pass_first       (drain_pass_first)
    );

    // Lane array, lane 0 at the west end
    assign code_chain[0] = first_code;
    assign preload_chain[0] = first_preload;
    assign shadow_chain[0] = '0;

    for (genvar i = 0; i < LANE_GROUPS; i++) begin : g_group
        rime_lane_group #(
            .LANES (LANES)
        ) u_group (
            .clk                    (clk),
            .rst_sync_n             (rst_sync_n),
            .scan_en                (scan_en),
            .group_valid            (group_valid[i]),
            .group_pass_first       (group_pass_first[i]),
            .group_preload_valid    (group_preload_valid[i]),
            .subgroup_valid         (subgroup_valid[4*i +: 4]),
            .subgroup_segment_first (subgroup_segment_first[4*i +: 4]),
            .subgroup_segment_last  (subgroup_segment_last[4*i +: 4]),
            .subgroup_i             (subgroup_i[16*i +: 16]),
            .subgroup_q             (subgroup_q[16*i +: 16]),
            .drain_shift            (drain_shift),
            .code_in                (code_chain[i]),
            .preload_in             (preload_chain[i]),
            .shadow_in              (shadow_chain[i]),
            .code_out               (code_chain[i+1]),
            .preload_out            (preload_chain[i+1]),
            .shadow_out             (shadow_chain[i+1])
        );
    end

    // Combining, sorting and reporting
    rime_combiner #(
        .LANES (LANES)
    ) u_combiner (
        .clk                (clk),
        .rst_sync_n         (rst_sync_n),
        .scan_en            (scan_en),
        .abort              (abort),
        .ws_valid           (ws_valid),
        .ws_pass_last       (ws_pass_last),
        .pass_base          (pass_base),
        .pass_bin           (pass_bin),
        .drain_segment_last (drain_segment_last),
        .drain_pass_first   (drain_pass_first),
        .shadow_end         (shadow_chain[LANE_GROUPS]),
        .drain_shift        (drain_shift),
        .candidate_valid    (candidate_valid),
        .candidate_metric   (candidate_metric),
        .candidate_bin      (candidate_bin),
        .candidate_delay    (candidate_delay),
        .pass_done          (pass_done)
    );

    rime_sorter #(
        .LANES (LANES)
    ) u_sorter (
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .search_start     (search_start),
        .candidate_valid  (candidate_valid),
        .candidate_metric (candidate_metric),
        .candidate_bin    (candidate_bin),
        .candidate_delay  (candidate_delay),
        .slot_valid       (slot_valid),
        .slot_metric      (slot_metric),
        .slot_bin         (slot_bin),
        .slot_delay       (slot_delay)
    );

    rime_report #(
        .LANES (LANES)
    ) u_report (
        .clk         (clk),
        .rst_sync_n  (rst_sync_n),
        .abort       (abort),
        .pass_done   (pass_done),
        .snap_tag    (snap_tag),
        .slot_valid  (slot_valid),
        .slot_metric (slot_metric),
        .slot_bin    (slot_bin),
        .slot_delay  (slot_delay),
        .rpt_valid   (rpt_valid),
        .rpt_rank    (rpt_rank),
        .rpt_delay   (rpt_delay),
        .rpt_bin     (rpt_bin),
        .rpt_metric  (rpt_metric),
        .rpt_tag     (rpt_tag),
        .rpt_last    (rpt_last)
    );

    assign scan_out = '0;

endmodule
