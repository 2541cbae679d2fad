// One correlator lane. The code register holds the replica value for the sample now in the
// subgroup register, so it loads on the same edge: from the previous lane on every valid sample, or
// from the preload register on a pass's first sample. The accumulators restart on a segment's first
// sample, and on its last sample the finished sum goes straight into the shadow, which otherwise
// shifts toward the combiner.
module rime_lane #(
    parameter int LANES = 112
) (
    input  logic              accumulator_clock,
    input  logic              shadow_clock,
    input  logic              code_clock,
    input  logic              preload_clock,
    input  logic signed [3:0] sample_i,
    input  logic signed [3:0] sample_q,
    input  logic              segment_first,
    input  logic              segment_last,
    input  logic              pass_first,
    input  logic [1:0]        code_in,
    input  logic [1:0]        preload_in,
    input  logic [27:0]       shadow_in,
    output logic [1:0]        code_out,
    output logic [1:0]        preload_out,
    output logic [27:0]       shadow_out
);

    // Code value bits
    localparam int ZERO = 1;
    localparam int SIGN = 0;

    logic [1:0]         code;
    logic [1:0]         preload;
    logic signed [13:0] product_i;
    logic signed [13:0] product_q;
    logic signed [13:0] sum_i;
    logic signed [13:0] sum_q;
    logic signed [13:0] accumulator_i;
    logic signed [13:0] accumulator_q;
    logic [27:0]        shadow;

    // Lane count
    if (LANES != 96 && LANES != 112 && LANES != 128) begin : g_lanes_check
        $error("LANES must be 96, 112 or 128");
    end

    // Code and preload chains
    always_ff @(posedge code_clock) begin
        if (pass_first) begin
            code <= preload;
        end else begin
            code <= code_in;
        end
    end

    always_ff @(posedge preload_clock) begin
        preload <= preload_in;
    end

    assign code_out = code;
    assign preload_out = preload;

    // Product with the replica, outside the accumulate loop
    assign product_i = code[ZERO] ? 14'sd0 : code[SIGN] ? -14'(sample_i) : 14'(sample_i);
    assign product_q = code[ZERO] ? 14'sd0 : code[SIGN] ? -14'(sample_q) : 14'(sample_q);

    // Accumulate loop
    assign sum_i = accumulator_i + product_i;
    assign sum_q = accumulator_q + product_q;

    always_ff @(posedge accumulator_clock) begin
        if (segment_first) begin
            accumulator_i <= product_i;
            accumulator_q <= product_q;
        end else begin
            accumulator_i <= sum_i;
            accumulator_q <= sum_q;
        end
    end

    // Shadow load and drain shift
    always_ff @(posedge shadow_clock) begin
        if (segment_last) begin
            shadow <= {sum_i, sum_q};
        end else begin
            shadow <= shadow_in;
        end
    end

    assign shadow_out = shadow;

endmodule
