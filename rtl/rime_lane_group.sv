// Sixteen lanes with their clock gates and the group's copy of the drain shift enable
module rime_lane_group #(
    parameter int LANES = 112
) (
    input  logic        clk,
    input  logic        rst_sync_n,
    input  logic        scan_en,
    input  logic        group_valid,
    input  logic        group_pass_first,
    input  logic        group_preload_valid,
    input  logic [3:0]  subgroup_valid,
    input  logic [3:0]  subgroup_segment_first,
    input  logic [3:0]  subgroup_segment_last,
    input  logic [15:0] subgroup_i,
    input  logic [15:0] subgroup_q,
    input  logic        drain_shift,
    input  logic [1:0]  code_in,
    input  logic [1:0]  preload_in,
    input  logic [27:0] shadow_in,
    output logic [1:0]  code_out,
    output logic [1:0]  preload_out,
    output logic [27:0] shadow_out
);

    logic              shift_enable;
    logic              code_clock;
    logic              preload_clock;
    logic [3:0]        accumulator_clock;
    logic [3:0]        shadow_clock;
    logic [16:0][1:0]  code_chain;
    logic [16:0][1:0]  preload_chain;
    logic [16:0][27:0] shadow_chain;

    // Lane count
    if (LANES != 96 && LANES != 112 && LANES != 128) begin : g_lanes_check
        $error("LANES must be 96, 112 or 128");
    end

    // Drain shift enable, one register per group so that no enable net spans the array.
    // The copies have identical inputs, so they are kept apart from synthesis merging.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            shift_enable <= 1'b0;
        end else begin
            shift_enable <= drain_shift;
        end
    end

    // Clock gates, held on during reset
    rime_clock_gate u_code_gate (
        .clk         (clk),
        .enable      (group_valid | ~rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (code_clock)
    );

    rime_clock_gate u_preload_gate (
        .clk         (clk),
        .enable      (group_preload_valid | ~rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (preload_clock)
    );

    for (genvar s = 0; s < 4; s++) begin : g_subgroup
        rime_clock_gate u_accumulator_gate (
            .clk         (clk),
            .enable      (subgroup_valid[s] | ~rst_sync_n),
            .test_enable (scan_en),
            .gated_clk   (accumulator_clock[s])
        );

        rime_clock_gate u_shadow_gate (
            .clk         (clk),
            .enable      (subgroup_segment_last[s] | shift_enable | ~rst_sync_n),
            .test_enable (scan_en),
            .gated_clk   (shadow_clock[s])
        );
    end

    // Lanes
    assign code_chain[0] = code_in;
    assign preload_chain[0] = preload_in;
    assign shadow_chain[0] = shadow_in;

    for (genvar l = 0; l < 16; l++) begin : g_lane
        rime_lane #(
            .LANES (LANES)
        ) u_lane (
            .accumulator_clock (accumulator_clock[l/4]),
            .shadow_clock      (shadow_clock[l/4]),
            .code_clock        (code_clock),
            .preload_clock     (preload_clock),
            .sample_i          (subgroup_i[4*(l/4) +: 4]),
            .sample_q          (subgroup_q[4*(l/4) +: 4]),
            .segment_first     (subgroup_segment_first[l/4]),
            .segment_last      (subgroup_segment_last[l/4]),
            .pass_first        (group_pass_first),
            .code_in           (code_chain[l]),
            .preload_in        (preload_chain[l]),
            .shadow_in         (shadow_chain[l]),
            .code_out          (code_chain[l+1]),
            .preload_out       (preload_chain[l+1]),
            .shadow_out        (shadow_chain[l+1])
        );
    end

    assign code_out = code_chain[16];
    assign preload_out = preload_chain[16];
    assign shadow_out = shadow_chain[16];

endmodule
