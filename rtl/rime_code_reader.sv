// Code RAM port and the two replica read pointers.
// Composite position m of the replica is chip m/2 on even m and a zero (CL slot) on odd m, so a code
// word covers 128 positions and the last word 108. The lane-0 pointer holds its current word and
// prefetches the next, swapping them when it leaves a word. The preload pointer gives the LANES values
// that the next pass finds in the lanes at its sample 0, stalling while its word is fetched.
// The RAM is shared with the code generator. Its writes always win, and a read that meets one is
// issued again. Lane-0 fetches come before preload fetches, and one read is in flight at a time.
module rime_code_reader #(
    parameter int LANES = 112
) (
    input  logic        clk,
    input  logic        rst_sync_n,

    input  logic        gen_write_valid,
    input  logic [7:0]  gen_write_addr,
    input  logic [63:0] gen_write_data,

    output logic        ram_ce,
    output logic        ram_we,
    output logic [7:0]  ram_addr,
    output logic [63:0] ram_wdata,
    input  logic [63:0] ram_rdata,

    input  logic        lane_start,
    input  logic        preload_start,
    input  logic [14:0] prepare_base,
    input  logic        read_valid,
    input  logic        flush,

    output logic [1:0]  ws_code,
    output logic        pre_valid,
    output logic [1:0]  pre_code
);

    localparam int unsigned POSITIONS = 20460;
    localparam int unsigned LAST_WORD = 159;

    // Destinations of a fetch
    localparam logic [1:0] DEST_CURRENT = 2'd0;
    localparam logic [1:0] DEST_NEXT = 2'd1;
    localparam logic [1:0] DEST_PRELOAD = 2'd2;

    function automatic logic [14:0] advance(input logic [14:0] position);
        return (position == 15'(POSITIONS - 1)) ? 15'd0 : position + 15'd1;
    endfunction

    function automatic logic [7:0] next_word(input logic [7:0] word);
        return (word == 8'(LAST_WORD)) ? 8'd0 : word + 8'd1;
    endfunction

    // Replica value {zero, sign} at position m of a word
    function automatic logic [1:0] replica(input logic [63:0] word, input logic [6:0] slot);
        return slot[0] ? 2'b10 : {1'b0, word[slot[6:1]]};
    endfunction

    // Start positions of a pass with delay base B: (-B) and (-B - (LANES-1)), both mod 20,460
    logic [14:0] lane_origin;
    logic [15:0] preload_near;
    logic [14:0] preload_far;
    logic [14:0] preload_origin;

    assign lane_origin = (prepare_base == 15'd0) ? 15'd0 : 15'(POSITIONS) - prepare_base;
    assign preload_near = 16'(POSITIONS - (LANES - 1)) - {1'b0, prepare_base};
    assign preload_far = 15'(17'(2 * POSITIONS - (LANES - 1)) - 17'(prepare_base));
    assign preload_origin = preload_near[15] ? preload_far : preload_near[14:0];

    // Fetch requests and RAM port
    logic        need_current;
    logic        need_next;
    logic        need_preload;
    logic [7:0]  current_word;
    logic [7:0]  next_word_index;
    logic [7:0]  preload_word;
    logic        request_valid;
    logic [1:0]  request_dest;
    logic [7:0]  request_addr;
    logic        return_valid;
    logic [1:0]  return_dest;
    logic [7:0]  return_addr;
    logic        issue;
    logic [1:0]  issue_dest;
    logic [7:0]  issue_addr;

    assign ram_ce = gen_write_valid || request_valid;
    assign ram_we = gen_write_valid;
    assign ram_addr = gen_write_valid ? gen_write_addr : request_addr;
    assign ram_wdata = gen_write_data;

    always_comb begin
        issue = !request_valid && !return_valid;
        issue_dest = DEST_PRELOAD;
        issue_addr = preload_word;
        if (need_current) begin
            issue_dest = DEST_CURRENT;
            issue_addr = current_word;
        end else if (need_next) begin
            issue_dest = DEST_NEXT;
            issue_addr = next_word_index;
        end else if (!need_preload) begin
            issue = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            request_valid <= 1'b0;
            request_dest <= '0;
            request_addr <= '0;
            return_valid <= 1'b0;
            return_dest <= '0;
            return_addr <= '0;
        end else begin
            request_valid <= issue && !flush && !lane_start && !preload_start;
            request_dest <= issue_dest;
            request_addr <= issue_addr;
            return_valid <= request_valid && !gen_write_valid && !flush;
            return_dest <= request_dest;
            return_addr <= request_addr;
        end
    end

    // Lane-0 pointer
    logic [14:0] lane_position;
    logic [63:0] current_data;
    logic [63:0] next_data;
    logic        lane_leaves_word;
    logic        return_current;
    logic        return_next;
    logic        return_preload;

    assign lane_leaves_word = lane_position[6:0] == 7'h7F || lane_position == 15'(POSITIONS - 1);
    // A word is kept only if it is still the one asked for, so a fetch overtaken by a restart is dropped
    assign return_current = return_valid && return_dest == DEST_CURRENT && need_current && return_addr == current_word;
    assign return_next = return_valid && return_dest == DEST_NEXT && need_next && return_addr == next_word_index;
    assign return_preload = return_valid && return_dest == DEST_PRELOAD && need_preload && return_addr == preload_word;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            lane_position <= '0;
            current_word <= '0;
            next_word_index <= '0;
            current_data <= '0;
            next_data <= '0;
            need_current <= 1'b0;
            need_next <= 1'b0;
        end else if (flush) begin
            need_current <= 1'b0;
            need_next <= 1'b0;
        end else if (lane_start) begin
            lane_position <= lane_origin;
            current_word <= lane_origin[14:7];
            next_word_index <= next_word(lane_origin[14:7]);
            need_current <= 1'b1;
            need_next <= 1'b1;
        end else begin
            if (return_current) begin
                current_data <= ram_rdata;
                need_current <= 1'b0;
            end

            if (return_next) begin
                next_data <= ram_rdata;
                need_next <= 1'b0;
            end

            if (read_valid) begin
                lane_position <= advance(lane_position);
                if (lane_leaves_word) begin
                    current_data <= next_data;
                    current_word <= next_word_index;
                    next_word_index <= next_word(next_word_index);
                    need_next <= 1'b1;
                end
            end
        end
    end

    // Lane-0 code, delayed to line up with the sample register and the wipe-off
    logic       code_valid;
    logic [1:0] code;
    logic       code_delay_valid;
    logic [1:0] code_delay;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            code_valid <= 1'b0;
            code <= '0;
            code_delay_valid <= 1'b0;
            code_delay <= '0;
            ws_code <= '0;
        end else if (flush) begin
            code_valid <= 1'b0;
            code <= '0;
            code_delay_valid <= 1'b0;
            code_delay <= '0;
            ws_code <= '0;
        end else begin
            code_valid <= read_valid;
            code <= read_valid ? replica(current_data, lane_position[6:0]) : 2'b00;
            code_delay_valid <= code_valid;
            code_delay <= code;
            ws_code <= code_delay_valid ? code_delay : 2'b00;
        end
    end

    // Preload pointer
    logic        preload_active;
    logic [14:0] preload_position;
    logic [7:0]  preload_left;
    logic [63:0] preload_data;
    logic        preload_data_valid;
    logic        preload_hit;

    assign preload_word = preload_position[14:7];
    assign preload_hit = preload_data_valid && !need_preload;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            preload_active <= 1'b0;
            preload_position <= '0;
            preload_left <= '0;
            preload_data <= '0;
            preload_data_valid <= 1'b0;
            need_preload <= 1'b0;
            pre_valid <= 1'b0;
            pre_code <= '0;
        end else if (flush) begin
            preload_active <= 1'b0;
            need_preload <= 1'b0;
            pre_valid <= 1'b0;
            pre_code <= '0;
        end else if (preload_start) begin
            preload_active <= 1'b1;
            preload_position <= preload_origin;
            preload_left <= 8'(LANES);
            preload_data_valid <= 1'b0;
            need_preload <= 1'b1;
            pre_valid <= 1'b0;
            pre_code <= '0;
        end else begin
            pre_valid <= 1'b0;
            pre_code <= '0;

            if (return_preload) begin
                preload_data <= ram_rdata;
                preload_data_valid <= 1'b1;
                need_preload <= 1'b0;
            end

            if (preload_active && preload_hit) begin
                pre_valid <= 1'b1;
                pre_code <= replica(preload_data, preload_position[6:0]);
                preload_position <= advance(preload_position);
                preload_left <= preload_left - 8'd1;

                if (preload_left == 8'd1) begin
                    preload_active <= 1'b0;
                end else if (preload_position[6:0] == 7'h7F || preload_position == 15'(POSITIONS - 1)) begin
                    preload_data_valid <= 1'b0;
                    need_preload <= 1'b1;
                end
            end
        end
    end

endmodule
