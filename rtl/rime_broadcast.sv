// Sample broadcast from the wipe-off to the lane array.
// Stage 4 keeps one register set per lane group and stage 5 one per four lanes, so each net
// from a register reaches only its own slice of the array. The flags are masked with the valid
// bit on entry. Lane 0's code value and the preload stream ride in the first group's stage 4,
// because the lanes' own code and preload registers act as stage 5 for them.
module rime_broadcast #(
    parameter int LANES = 112
) (
    input  logic                   clk,
    input  logic                   rst_sync_n,
    input  logic                   ws_valid,
    input  logic [3:0]             ws_i,
    input  logic [3:0]             ws_q,
    input  logic                   ws_seg_first,
    input  logic                   ws_seg_last,
    input  logic                   ws_pass_first,
    input  logic [1:0]             ws_code,
    input  logic                   pre_valid,
    input  logic [1:0]             pre_code,
    output logic [LANES/16-1:0]    group_valid,
    output logic [LANES/16-1:0]    group_pass_first,
    output logic [LANES/16-1:0]    group_preload_valid,
    output logic [1:0]             first_code,
    output logic [1:0]             first_preload,
    output logic [LANES/4-1:0]     subgroup_valid,
    output logic [LANES/4-1:0]     subgroup_segment_first,
    output logic [LANES/4-1:0]     subgroup_segment_last,
    output logic [LANES-1:0]       subgroup_i,
    output logic [LANES-1:0]       subgroup_q,
    output logic                   drain_segment_last,
    output logic                   drain_pass_first
);

    localparam int GROUPS = LANES / 16;
    localparam int SUBGROUPS = LANES / 4;

    logic [GROUPS-1:0][3:0] group_i;
    logic [GROUPS-1:0][3:0] group_q;
    logic [GROUPS-1:0]      group_segment_first;
    logic [GROUPS-1:0]      group_segment_last;

    // Lane count
    if (LANES != 96 && LANES != 112 && LANES != 128) begin : g_lanes_check
        $error("LANES must be 96, 112 or 128");
    end

    // Stage 4: group registers
    // Every copy has the same inputs, so keep stops synthesis from merging them.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        (* keep *)
        always_ff @(posedge clk) begin
            group_i[g] <= ws_i;
            group_q[g] <= ws_q;
            if (!rst_sync_n) begin
                group_valid[g] <= 1'b0;
                group_segment_first[g] <= 1'b0;
                group_segment_last[g] <= 1'b0;
                group_pass_first[g] <= 1'b0;
                group_preload_valid[g] <= 1'b0;
            end else begin
                group_valid[g] <= ws_valid;
                group_segment_first[g] <= ws_valid & ws_seg_first;
                group_segment_last[g] <= ws_valid & ws_seg_last;
                group_pass_first[g] <= ws_valid & ws_pass_first;
                group_preload_valid[g] <= pre_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        first_code <= ws_code;
        first_preload <= pre_code;
    end

    // Stage 5: subgroup registers
    for (genvar s = 0; s < SUBGROUPS; s++) begin : g_subgroup
        (* keep *)
        always_ff @(posedge clk) begin
            subgroup_i[4*s +: 4] <= group_i[s/4];
            subgroup_q[4*s +: 4] <= group_q[s/4];
            if (!rst_sync_n) begin
                subgroup_valid[s] <= 1'b0;
                subgroup_segment_first[s] <= 1'b0;
                subgroup_segment_last[s] <= 1'b0;
            end else begin
                subgroup_valid[s] <= group_valid[s/4];
                subgroup_segment_first[s] <= group_segment_first[s/4];
                subgroup_segment_last[s] <= group_segment_last[s/4];
            end
        end
    end

    // Stage 5 flags for the combiner, taken from the last group
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            drain_segment_last <= 1'b0;
            drain_pass_first <= 1'b0;
        end else begin
            drain_segment_last <= group_segment_last[GROUPS-1];
            drain_pass_first <= group_pass_first[GROUPS-1];
        end
    end

endmodule
