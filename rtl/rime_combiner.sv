// Differential combining of the segment sums, and the candidates for the sorter. At each segment
// end we drain the shadow chain, lane LANES-1 first, keep S_m in u_prev0 or u_prev1 by segment
// parity and, from segment 1 on, add S_m x conj(S_m-1) to the lane's sum in u_accum. That RAM has a
// single port, so segments 2 to 8 drain a lane every two cycles with the read and the write of the
// read-modify-write on alternate cycles. Segment 9 only reads the sums and sends |Re D| + |Im D| to
// the sorter with the delay and bin of its own pass.
module rime_combiner #(
    parameter int LANES = 112
) (
    input  logic        clk,
    input  logic        rst_sync_n,
    input  logic        scan_en,
    // abort is the boundary name; it only clashes with a C++ word in Verilator's own output
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic        ws_valid,
    input  logic        ws_pass_last,
    input  logic [14:0] pass_base,
    input  logic [7:0]  pass_bin,
    input  logic        drain_segment_last,
    input  logic        drain_pass_first,
    input  logic [27:0] shadow_end,
    output logic        drain_shift,
    output logic        candidate_valid,
    output logic [31:0] candidate_metric,
    output logic [7:0]  candidate_bin,
    output logic [14:0] candidate_delay,
    output logic        pass_done
);

    // Delays from 20460 on wrap onto delays of the first pass and are not sorted
    localparam logic [14:0] DELAY_LIMIT = 15'd20460;

    logic               in_pass;
    logic               drain_start;
    logic [3:0]         segment_count;
    logic               drain_active;
    logic               half_rate;
    logic [3:0]         drain_segment;
    logic [6:0]         request_lane;
    logic               capture;
    logic [6:0]         capture_lane;
    logic [14:0]        latched_base;
    logic [7:0]         latched_bin;

    logic               datapath_clock;
    logic               prev0_read;
    logic               prev0_write;
    logic               prev1_read;
    logic               prev1_write;
    // The upper 36 bits of a previous-segment word are written as 0 and never used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]        prev0_rdata;
    logic [63:0]        prev1_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [27:0]        previous;
    logic               accum_read;
    logic               accum_write;
    logic [63:0]        accum_rdata;

    logic [5:1]         stage_valid;
    logic               stage_last;
    logic [6:0]         lane1;
    logic [6:0]         lane2;
    logic [6:0]         lane3;
    logic [6:0]         lane4;
    logic [13:0]        current_i;
    logic [13:0]        current_q;
    logic [20:0]        digits_i;
    logic [20:0]        digits_q;
    logic [63:0]        accumulated;
    logic [31:0]        correction_i;
    logic [31:0]        correction_q;
    logic [31:0]        correction_q_negated;
    logic [16:0][31:0]  real_rows;
    logic [16:0][31:0]  imaginary_rows;
    logic [63:0]        real_reduced;
    logic [63:0]        imaginary_reduced;
    logic [31:0]        real_sum;
    logic [31:0]        real_carry;
    logic [31:0]        imaginary_sum;
    logic [31:0]        imaginary_carry;
    logic [16:0]        real_low;
    logic [15:0]        real_high_sum;
    logic [15:0]        real_high_carry;
    logic [16:0]        imaginary_low;
    logic [15:0]        imaginary_high_sum;
    logic [15:0]        imaginary_high_carry;
    logic [15:0]        real_high;
    logic [15:0]        imaginary_high;
    logic [31:0]        sum_real;
    logic [31:0]        sum_imaginary;
    logic [31:0]        magnitude_real;
    logic [31:0]        magnitude_imaginary;
    logic [31:0]        sign_count;
    logic [63:0]        metric_reduced;
    logic [16:0]        metric_low;
    logic [15:0]        metric_high_sum;
    logic [15:0]        metric_high_carry;
    logic [15:0]        metric_high;
    logic [14:0]        delay5;

    // One row of three into two, without carry propagation
    function automatic logic [63:0] carry_save(
        input logic [31:0] a,
        input logic [31:0] b,
        input logic [31:0] c
    );
        logic [31:0] sum;
        logic [31:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {sum, carry};
    endfunction

    // Seventeen rows into two in six levels (17, 12, 8, 6, 4, 3, 2)
    function automatic logic [63:0] compress(input logic [16:0][31:0] rows);
        logic [11:0][31:0] level1;
        logic [7:0][31:0]  level2;
        logic [5:0][31:0]  level3;
        logic [3:0][31:0]  level4;
        logic [2:0][31:0]  level5;
        for (int n = 0; n < 5; n++) begin
            {level1[2*n], level1[2*n+1]} = carry_save(rows[3*n], rows[3*n+1], rows[3*n+2]);
        end
        level1[10] = rows[15];
        level1[11] = rows[16];
        for (int n = 0; n < 4; n++) begin
            {level2[2*n], level2[2*n+1]} = carry_save(level1[3*n], level1[3*n+1], level1[3*n+2]);
        end
        for (int n = 0; n < 2; n++) begin
            {level3[2*n], level3[2*n+1]} = carry_save(level2[3*n], level2[3*n+1], level2[3*n+2]);
        end
        level3[4] = level2[6];
        level3[5] = level2[7];
        for (int n = 0; n < 2; n++) begin
            {level4[2*n], level4[2*n+1]} = carry_save(level3[3*n], level3[3*n+1], level3[3*n+2]);
        end
        {level5[0], level5[1]} = carry_save(level4[0], level4[1], level4[2]);
        level5[2] = level4[3];
        return carry_save(level5[0], level5[1], level5[2]);
    endfunction

    // Radix-4 Booth digits of a 14-bit multiplier as {negative, two, one}, seven of each
    function automatic logic [20:0] booth_digits(input logic [13:0] multiplier);
        logic [14:0] bits;
        logic [6:0]  one;
        logic [6:0]  two;
        logic [6:0]  negative;
        bits = {multiplier, 1'b0};
        for (int k = 0; k < 7; k++) begin
            one[k] = bits[2*k+1] ^ bits[2*k];
            two[k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
            negative[k] = bits[2*k+2];
        end
        return {negative, two, one};
    endfunction

    // Partial product of one digit, in ones' complement when negative.
    // The missing +1 goes into a separate correction row at bit 2k.
    function automatic logic [31:0] booth_row(
        input logic [13:0] multiplicand,
        input logic        one,
        input logic        two,
        input logic        negative,
        input int          shift
    );
        logic [14:0] selected;
        logic [31:0] extended;
        if (two) begin
            selected = {multiplicand, 1'b0};
        end else if (one) begin
            selected = {multiplicand[13], multiplicand};
        end else begin
            selected = '0;
        end
        if (negative) begin
            selected = ~selected;
        end
        extended = {{17{selected[14]}}, selected};
        return extended << shift;
    endfunction

    // Lane count
    if (LANES != 96 && LANES != 112 && LANES != 128) begin : g_lanes_check
        $error("LANES must be 96, 112 or 128");
    end

    // Delay base and bin of the pass whose last segment drains next.
    // The sequencer has moved on to the next pass by the time segment 9 drains.
    always_ff @(posedge clk) begin
        if (ws_valid && ws_pass_last) begin
            latched_base <= pass_base;
            latched_bin <= pass_bin;
        end
    end

    // Segment count
    assign drain_start = drain_segment_last && in_pass;

    always_ff @(posedge clk) begin
        if (!rst_sync_n || abort) begin
            in_pass <= 1'b0;
            segment_count <= '0;
        end else if (drain_pass_first) begin
            in_pass <= 1'b1;
            segment_count <= '0;
        end else if (drain_start) begin
            in_pass <= segment_count != 4'd9;
            segment_count <= segment_count + 4'd1;
        end
    end

    // Drain requests, one lane per request.
    // Segment 9 drains while the next pass runs, so a new pass must not disturb this sequence.
    always_ff @(posedge clk) begin
        if (!rst_sync_n || abort) begin
            drain_active <= 1'b0;
            half_rate <= 1'b0;
            drain_segment <= '0;
            request_lane <= '0;
            drain_shift <= 1'b0;
        end else if (drain_start) begin
            drain_active <= 1'b1;
            half_rate <= segment_count >= 4'd2 && segment_count <= 4'd8;
            drain_segment <= segment_count;
            request_lane <= 7'(LANES - 1);
            drain_shift <= 1'b1;
        end else if (drain_active) begin
            if (!drain_shift) begin
                drain_shift <= 1'b1;
            end else if (request_lane == '0) begin
                drain_active <= 1'b0;
                drain_shift <= 1'b0;
            end else begin
                request_lane <= request_lane - 7'd1;
                drain_shift <= !half_rate;
            end
        end
    end

    // Capture, aligned with the groups' registered shift enables
    always_ff @(posedge clk) begin
        if (!rst_sync_n || abort) begin
            capture <= 1'b0;
        end else begin
            capture <= drain_shift;
        end
    end

    always_ff @(posedge clk) begin
        capture_lane <= request_lane;
    end

    // Previous-segment RAMs: S_m goes to u_prev0 for even m, S_m-1 is read one cycle ahead,
    // and segment 9 writes nothing
    assign prev0_read = drain_shift && drain_segment[0];
    assign prev1_read = drain_shift && !drain_segment[0] && drain_segment != 4'd0;
    assign prev0_write = capture && !drain_segment[0];
    assign prev1_write = capture && drain_segment[0] && drain_segment != 4'd9;

    rime_sram_128x64 u_prev0 (
        .clk   (clk),
        .ce    (prev0_read | prev0_write),
        .we    (prev0_write),
        .addr  (prev0_write ? capture_lane : request_lane),
        .wdata ({36'd0, shadow_end}),
        .rdata (prev0_rdata)
    );

    rime_sram_128x64 u_prev1 (
        .clk   (clk),
        .ce    (prev1_read | prev1_write),
        .we    (prev1_write),
        .addr  (prev1_write ? capture_lane : request_lane),
        .wdata ({36'd0, shadow_end}),
        .rdata (prev1_rdata)
    );

    // Running sums. The read goes with the previous-segment read and the write comes five cycles
    // later, so at half rate reads and writes fall on alternate cycles.
    assign accum_read = drain_shift && drain_segment >= 4'd2;
    assign accum_write = stage_valid[4] && drain_segment <= 4'd8;

    rime_sram_128x64 u_accum (
        .clk   (clk),
        .ce    (accum_read | accum_write),
        .we    (accum_write),
        .addr  (accum_write ? lane4 : request_lane),
        .wdata ({sum_real, sum_imaginary}),
        .rdata (accum_rdata)
    );

    // Pipeline valid bits
    always_ff @(posedge clk) begin
        if (!rst_sync_n || abort) begin
            stage_valid <= '0;
            stage_last <= 1'b0;
            candidate_valid <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            stage_valid[1] <= capture && drain_segment != 4'd0;
            stage_valid[2] <= stage_valid[1];
            stage_valid[3] <= stage_valid[2];
            stage_valid[4] <= stage_valid[3];
            stage_valid[5] <= stage_valid[4] && drain_segment == 4'd9;
            stage_last <= stage_valid[4] && drain_segment == 4'd9 && lane4 == '0;
            candidate_valid <= stage_valid[5] && delay5 < DELAY_LIMIT;
            pass_done <= stage_last;
        end
    end

    // Datapath registers run only while a drain is in flight
    rime_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (capture | (|stage_valid) | ~rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (datapath_clock)
    );

    // Stage 1: S_m from the chain, Booth digits of S_m-1, the running sum (zero for segment 1)
    assign previous = drain_segment[0] ? prev0_rdata[27:0] : prev1_rdata[27:0];

    always_ff @(posedge datapath_clock) begin
        current_i <= shadow_end[27:14];
        current_q <= shadow_end[13:0];
        digits_i <= booth_digits(previous[27:14]);
        digits_q <= booth_digits(previous[13:0]);
        lane1 <= capture_lane;
        if (drain_segment >= 4'd2) begin
            accumulated <= accum_rdata;
        end else begin
            accumulated <= '0;
        end
    end

    // Stage 2: D in carry-save form. Re D gains I*Ip + Q*Qp and Im D gains Q*Ip - I*Qp, where p marks
    // S_m-1, and the subtraction negates the Qp digits.
    for (genvar k = 0; k < 7; k++) begin : g_digit
        assign real_rows[k] = booth_row(current_i, digits_i[k], digits_i[7+k], digits_i[14+k], 2*k);
        assign real_rows[7+k] = booth_row(current_q, digits_q[k], digits_q[7+k], digits_q[14+k], 2*k);
        assign imaginary_rows[k] = booth_row(current_q, digits_i[k], digits_i[7+k], digits_i[14+k], 2*k);
        assign imaginary_rows[7+k] = booth_row(current_i, digits_q[k], digits_q[7+k], !digits_q[14+k], 2*k);
        assign correction_i[2*k+1 -: 2] = {1'b0, digits_i[14+k]};
        assign correction_q[2*k+1 -: 2] = {1'b0, digits_q[14+k]};
        assign correction_q_negated[2*k+1 -: 2] = {1'b0, !digits_q[14+k]};
    end

    assign correction_i[31:14] = '0;
    assign correction_q[31:14] = '0;
    assign correction_q_negated[31:14] = '0;

    assign real_rows[14] = correction_i;
    assign real_rows[15] = correction_q;
    assign imaginary_rows[14] = correction_i;
    assign imaginary_rows[15] = correction_q_negated;

    assign real_rows[16] = accumulated[63:32];
    assign imaginary_rows[16] = accumulated[31:0];
    assign real_reduced = compress(real_rows);
    assign imaginary_reduced = compress(imaginary_rows);

    always_ff @(posedge datapath_clock) begin
        {real_sum, real_carry} <= real_reduced;
        {imaginary_sum, imaginary_carry} <= imaginary_reduced;
        lane2 <= lane1;
    end

    // Stage 3: low halves. Every 32-bit add is split in two so that no carry chain exceeds 16 bits.
    always_ff @(posedge datapath_clock) begin
        real_low <= 17'(real_sum[15:0]) + 17'(real_carry[15:0]);
        real_high_sum <= real_sum[31:16];
        real_high_carry <= real_carry[31:16];
        imaginary_low <= 17'(imaginary_sum[15:0]) + 17'(imaginary_carry[15:0]);
        imaginary_high_sum <= imaginary_sum[31:16];
        imaginary_high_carry <= imaginary_carry[31:16];
        lane3 <= lane2;
    end

    // Stage 4: high halves, the low carry entering through a duplicated bit 0
    assign real_high = 16'(({real_high_sum, real_low[16]} + {real_high_carry, real_low[16]}) >> 1);
    assign imaginary_high =
        16'(({imaginary_high_sum, imaginary_low[16]} + {imaginary_high_carry, imaginary_low[16]}) >> 1);

    always_ff @(posedge datapath_clock) begin
        sum_real <= {real_high, real_low[15:0]};
        sum_imaginary <= {imaginary_high, imaginary_low[15:0]};
        lane4 <= lane3;
    end

    // Stage 5: |Re D| + |Im D| as (Re ^ s) + (Im ^ s) + both signs, low half, and the delay
    assign magnitude_real = sum_real ^ {32{sum_real[31]}};
    assign magnitude_imaginary = sum_imaginary ^ {32{sum_imaginary[31]}};
    assign sign_count = {30'd0, sum_real[31] & sum_imaginary[31], sum_real[31] ^ sum_imaginary[31]};
    assign metric_reduced = carry_save(magnitude_real, magnitude_imaginary, sign_count);

    always_ff @(posedge datapath_clock) begin
        metric_low <= 17'(metric_reduced[47:32]) + 17'(metric_reduced[15:0]);
        metric_high_sum <= metric_reduced[63:48];
        metric_high_carry <= metric_reduced[31:16];
        delay5 <= latched_base + 15'(lane4);
    end

    // Stage 6: candidate
    assign metric_high = 16'(({metric_high_sum, metric_low[16]} + {metric_high_carry, metric_low[16]}) >> 1);

    always_ff @(posedge datapath_clock) begin
        candidate_metric <= {metric_high, metric_low[15:0]};
        candidate_delay <= delay5;
        candidate_bin <= latched_bin;
    end

endmodule
