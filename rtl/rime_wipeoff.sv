// Carrier wipe-off, stage 3 of the read pipeline.
// The NCO phase steps with every sample read and restarts at zero on sample 0 of a pass. Its top four
// bits pick the carrier value, which is registered beside the sample register so that stage 3 holds
// only the complex multiply by exp(-j phase), the rounding and the saturation to four bits.
module rime_wipeoff (
    input  logic        clk,
    input  logic        rst_sync_n,
    input  logic        scan_en,

    input  logic        read_valid,
    input  logic        read_first,
    input  logic [31:0] frequency,
    input  logic        flush,

    input  logic        sample_valid,
    input  logic [7:0]  sample,
    input  logic [3:0]  sample_flags,

    output logic        ws_valid,
    output logic [3:0]  ws_i,
    output logic [3:0]  ws_q,
    output logic        ws_seg_first,
    output logic        ws_seg_last,
    output logic        ws_pass_first,
    output logic        ws_pass_last
);

    // Clock gate
    logic phase_valid;
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = read_valid || phase_valid || sample_valid || ws_valid || !rst_sync_n;

    rime_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Phase accumulator, in step with the read address register. The upper half is added both with
    // and without the carry and picked by the lower half's carry, to keep the loop short.
    logic [31:0] phase;
    logic [16:0] phase_low;
    logic [15:0] phase_high;
    logic [15:0] phase_high_carry;

    assign phase_low = {1'b0, phase[15:0]} + {1'b0, frequency[15:0]};
    assign phase_high = phase[31:16] + frequency[31:16];
    assign phase_high_carry = phase[31:16] + frequency[31:16] + 16'd1;

    always_ff @(posedge gated_clk) begin
        if (!rst_sync_n) begin
            phase_valid <= 1'b0;
            phase <= '0;
        end else begin
            phase_valid <= read_valid && !flush;
            if (read_valid && read_first) begin
                phase <= '0;
            end else if (read_valid) begin
                phase[15:0] <= phase_low[15:0];
                phase[31:16] <= phase_low[16] ? phase_high_carry : phase_high;
            end
        end
    end

    // Carrier table, round(7 cos) and round(7 sin) of 2 pi k / 16
    logic signed [3:0] table_cos;
    logic signed [3:0] table_sin;

    always_comb begin
        case (phase[31:28])
            4'd0:    {table_cos, table_sin} = {4'sd7, 4'sd0};
            4'd1:    {table_cos, table_sin} = {4'sd6, 4'sd3};
            4'd2:    {table_cos, table_sin} = {4'sd5, 4'sd5};
            4'd3:    {table_cos, table_sin} = {4'sd3, 4'sd6};
            4'd4:    {table_cos, table_sin} = {4'sd0, 4'sd7};
            4'd5:    {table_cos, table_sin} = {-4'sd3, 4'sd6};
            4'd6:    {table_cos, table_sin} = {-4'sd5, 4'sd5};
            4'd7:    {table_cos, table_sin} = {-4'sd6, 4'sd3};
            4'd8:    {table_cos, table_sin} = {-4'sd7, 4'sd0};
            4'd9:    {table_cos, table_sin} = {-4'sd6, -4'sd3};
            4'd10:   {table_cos, table_sin} = {-4'sd5, -4'sd5};
            4'd11:   {table_cos, table_sin} = {-4'sd3, -4'sd6};
            4'd12:   {table_cos, table_sin} = {4'sd0, -4'sd7};
            4'd13:   {table_cos, table_sin} = {4'sd3, -4'sd6};
            4'd14:   {table_cos, table_sin} = {4'sd5, -4'sd5};
            default: {table_cos, table_sin} = {4'sd6, -4'sd3};
        endcase
    end

    // Carrier register, beside the sample register
    logic signed [3:0] carrier_cos;
    logic signed [3:0] carrier_sin;

    always_ff @(posedge gated_clk) begin
        if (!rst_sync_n) begin
            carrier_cos <= '0;
            carrier_sin <= '0;
        end else begin
            carrier_cos <= table_cos;
            carrier_sin <= table_sin;
        end
    end

    // Complex multiply by the conjugate carrier
    logic signed [8:0] in_i;
    logic signed [8:0] in_q;
    logic signed [8:0] cos_wide;
    logic signed [8:0] sin_wide;
    logic signed [8:0] product_i;
    logic signed [8:0] product_q;
    logic signed [8:0] rounded_i;
    logic signed [8:0] rounded_q;
    logic signed [5:0] scaled_i;
    logic signed [5:0] scaled_q;

    assign in_i = 9'(signed'(sample[3:0]));
    assign in_q = 9'(signed'(sample[7:4]));
    assign cos_wide = 9'(carrier_cos);
    assign sin_wide = 9'(carrier_sin);
    assign product_i = in_i * cos_wide + in_q * sin_wide;
    assign product_q = in_q * cos_wide - in_i * sin_wide;
    assign rounded_i = product_i + 9'sd4;
    assign rounded_q = product_q + 9'sd4;
    assign scaled_i = 6'(rounded_i >>> 3);
    assign scaled_q = 6'(rounded_q >>> 3);

    function automatic logic [3:0] saturate(input logic signed [5:0] value);
        if (value > 6'sd7) begin
            return 4'sd7;
        end else if (value < -6'sd8) begin
            return -4'sd8;
        end else begin
            return value[3:0];
        end
    endfunction

    // Stage 3 registers
    always_ff @(posedge gated_clk) begin
        if (!rst_sync_n) begin
            ws_valid <= 1'b0;
            ws_i <= '0;
            ws_q <= '0;
            ws_seg_first <= 1'b0;
            ws_seg_last <= 1'b0;
            ws_pass_first <= 1'b0;
            ws_pass_last <= 1'b0;
        end else if (sample_valid && !flush) begin
            ws_valid <= 1'b1;
            ws_i <= saturate(scaled_i);
            ws_q <= saturate(scaled_q);
            ws_seg_first <= sample_flags[0];
            ws_seg_last <= sample_flags[1];
            ws_pass_first <= sample_flags[2];
            ws_pass_last <= sample_flags[3];
        end else begin
            ws_valid <= 1'b0;
            ws_i <= '0;
            ws_q <= '0;
            ws_seg_first <= 1'b0;
            ws_seg_last <= 1'b0;
            ws_pass_first <= 1'b0;
            ws_pass_last <= 1'b0;
        end
    end

endmodule
