// Command sequencer of the core.
// A command from the ring is checked and taken here. ACQUIRE starts the capture and the code load
// together and SEARCH starts the code load alone. Passes follow a fixed start delay, bins in the outer
// loop and passes in the inner one, each pass reading the 20,460 samples in order and lasting exactly
// 20,480 cycles. Busy stays up through the report of the last pass.
// ABORT is seen combinationally as flush, so that the west pipeline drops its samples at the same
// edge where the abort pulse goes east.
module rime_sequencer #(
    parameter int LANES = 112
) (
    input  logic        clk,
    input  logic        rst_sync_n,

    // Commands
    input  logic        cmd_valid,
    input  logic [1:0]  cmd_code,
    input  logic [26:0] cfg_code_init,
    input  logic [31:0] cfg_dop_start,
    input  logic [31:0] cfg_dop_step,
    input  logic [7:0]  cfg_bin_count,
    input  logic [7:0]  cfg_pass_first,
    input  logic [7:0]  cfg_pass_count,
    output logic        cmd_take,
    output logic [2:0]  cmd_refused,

    // Capture and code load
    output logic        capture_start,
    input  logic        capture_done,
    input  logic        snap_valid,
    input  logic [7:0]  snap_tag_in,
    input  logic [31:0] snap_start,
    output logic        code_start,
    output logic [26:0] code_init,
    input  logic        code_done,
    output logic        flush,

    // Read stream
    output logic        read_valid,
    output logic [14:0] read_index,
    output logic [3:0]  read_flags,
    output logic [31:0] frequency,
    output logic        lane_start,
    output logic        preload_start,
    output logic [14:0] prepare_base,

    // East side
    output logic [14:0] pass_base,
    output logic [7:0]  pass_bin,
    output logic        search_start,
    output logic [7:0]  snap_tag,
    // abort is the boundary name; it only clashes with a C++ word in Verilator's own output
    /* verilator lint_off SYMRSVDWORD */
    output logic        abort,
    /* verilator lint_on SYMRSVDWORD */

    // Status
    output logic        stat_busy,
    output logic [1:0]  stat_phase,
    output logic        stat_snap_valid,
    output logic [7:0]  stat_tag,
    output logic [31:0] stat_snap_start
);

    localparam int SAMPLES = 20460;
    localparam int SEGMENT = 2046;
    localparam int PERIOD = 20480;
    localparam int MAX_PASSES = (SAMPLES + LANES - 1) / LANES;

    // Start delays. The first read is registered 256 edges after the last captured sample, which
    // capture reports one edge later and we see one more edge later, or after the last code write,
    // which we see at the edge it happens.
    localparam int ACQUIRE_DELAY = 252;
    localparam int SEARCH_DELAY = 254;

    // First pass set-up inside the start delay
    localparam int PRELOAD_AT_DELAY = 240;
    localparam int LANE_AT_DELAY = 16;

    // Set-up of the following pass, in cycles of the current one
    localparam int PRELOAD_AT_CYCLE = 8;
    localparam int LANE_AT_CYCLE = SAMPLES - 1;

    // The last report beat is registered LANES + 24 edges after the last read
    localparam int DRAIN_END = SAMPLES + 23 + LANES;

    localparam logic [1:0] CODE_ACQUIRE = 2'd1;
    localparam logic [1:0] CODE_SEARCH = 2'd2;
    localparam logic [1:0] CODE_ABORT = 2'd3;

    localparam logic [1:0] PHASE_IDLE = 2'd0;
    localparam logic [1:0] PHASE_CAPTURE = 2'd1;
    localparam logic [1:0] PHASE_LOAD = 2'd2;
    localparam logic [1:0] PHASE_SEARCH = 2'd3;

    typedef enum logic [2:0] {
        IDLE,
        CAPTURE,
        LOAD,
        DELAY,
        PASS
    } state_t;

    state_t state;
    state_t state_next;

    // Command checks
    logic       take;
    logic       is_run;
    logic       size_bad;
    logic [2:0] refuse;
    logic       run;
    logic [8:0] pass_end;

    assign take = cmd_valid && !cmd_take;
    assign is_run = cmd_code == CODE_ACQUIRE || cmd_code == CODE_SEARCH;
    assign pass_end = {1'b0, cfg_pass_first} + {1'b0, cfg_pass_count};
    assign size_bad = cfg_bin_count == 8'd0 || cfg_pass_count == 8'd0 || pass_end > 9'(MAX_PASSES);
    assign refuse[0] = is_run && stat_busy;
    assign refuse[1] = cmd_code == CODE_SEARCH && !snap_valid;
    assign refuse[2] = is_run && size_bad;
    assign run = take && is_run && refuse == 3'b000;
    assign flush = take && cmd_code == CODE_ABORT && stat_busy;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            cmd_take <= 1'b0;
            cmd_refused <= '0;
            search_start <= 1'b0;
            capture_start <= 1'b0;
            code_start <= 1'b0;
            abort <= 1'b0;
        end else begin
            cmd_take <= take;
            cmd_refused <= take ? refuse : 3'b000;
            search_start <= run;
            capture_start <= run && cmd_code == CODE_ACQUIRE;
            code_start <= run;
            abort <= flush;
        end
    end

    // Search set-up copy
    logic [7:0]  pass_count;
    logic [14:0] first_base;
    logic [31:0] dop_step;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            code_init <= '0;
            pass_count <= '0;
            first_base <= '0;
            dop_step <= '0;
        end else if (run) begin
            code_init <= cfg_code_init;
            pass_count <= cfg_pass_count;
            first_base <= 15'(cfg_pass_first * 15'(LANES));
            dop_step <= cfg_dop_step;
        end
    end

    // Phase control
    logic [8:0]  delay;
    logic [14:0] pass_cycle;
    logic [7:0]  pass_left;
    logic [7:0]  bin_left;
    logic        more;
    logic        last_in_bin;
    logic        pass_start;
    logic        next_pass;

    assign last_in_bin = pass_left == 8'd1;
    assign more = !(last_in_bin && bin_left == 8'd1);
    assign next_pass = state == PASS && pass_cycle == 15'(PERIOD - 1) && more;
    assign pass_start = (state == DELAY && delay == 9'd0) || next_pass;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (run && cmd_code == CODE_ACQUIRE) begin
                    state_next = CAPTURE;
                end else if (run) begin
                    state_next = LOAD;
                end
            end
            CAPTURE: begin
                if (capture_done) begin
                    state_next = DELAY;
                end
            end
            LOAD: begin
                if (code_done) begin
                    state_next = DELAY;
                end
            end
            DELAY: begin
                if (delay == 9'd0) begin
                    state_next = PASS;
                end
            end
            PASS: begin
                if (!more && pass_cycle == 15'(DRAIN_END)) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase

        if (flush) begin
            state_next = IDLE;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            state <= IDLE;
            stat_busy <= 1'b0;
            stat_phase <= PHASE_IDLE;
        end else begin
            state <= state_next;
            stat_busy <= state_next != IDLE;
            case (state_next)
                CAPTURE: stat_phase <= PHASE_CAPTURE;
                LOAD:    stat_phase <= PHASE_LOAD;
                DELAY:   stat_phase <= PHASE_SEARCH;
                PASS:    stat_phase <= PHASE_SEARCH;
                default: stat_phase <= PHASE_IDLE;
            endcase
        end
    end

    // Start delay
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            delay <= '0;
        end else if (state == CAPTURE && capture_done) begin
            delay <= 9'(ACQUIRE_DELAY);
        end else if (state == LOAD && code_done) begin
            delay <= 9'(SEARCH_DELAY);
        end else if (state == DELAY && delay != 9'd0) begin
            delay <= delay - 9'd1;
        end
    end

    // Frequency of the next bin, added in two halves over two cycles. The sum is used only at a bin
    // change, at least 20,480 cycles after either operand last changed.
    logic [16:0] step_low;
    logic [15:0] step_high;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            step_low <= '0;
            step_high <= '0;
        end else begin
            step_low <= {1'b0, frequency[15:0]} + {1'b0, dop_step[15:0]};
            step_high <= frequency[31:16] + dop_step[31:16] + 16'(step_low[16]);
        end
    end

    // Bin and pass counts
    logic [14:0] next_base;

    assign next_base = last_in_bin ? first_base : pass_base + 15'(LANES);

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            pass_base <= '0;
            pass_bin <= '0;
            pass_left <= '0;
            bin_left <= '0;
            frequency <= '0;
        end else if (run) begin
            pass_base <= 15'(cfg_pass_first * 15'(LANES));
            pass_bin <= '0;
            pass_left <= cfg_pass_count;
            bin_left <= cfg_bin_count;
            frequency <= cfg_dop_start;
        end else if (next_pass && last_in_bin) begin
            pass_base <= first_base;
            pass_bin <= pass_bin + 8'd1;
            pass_left <= pass_count;
            bin_left <= bin_left - 8'd1;
            frequency <= {step_high, step_low[15:0]};
        end else if (next_pass) begin
            pass_base <= next_base;
            pass_left <= pass_left - 8'd1;
        end
    end

    // Sample stream
    logic [10:0] segment;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            pass_cycle <= '0;
            segment <= '0;
            read_valid <= 1'b0;
            read_flags <= '0;
        end else if (flush) begin
            pass_cycle <= '0;
            segment <= '0;
            read_valid <= 1'b0;
            read_flags <= '0;
        end else if (pass_start) begin
            pass_cycle <= '0;
            segment <= '0;
            read_valid <= 1'b1;
            read_flags <= 4'b0101;
        end else if (state == PASS) begin
            pass_cycle <= pass_cycle + 15'd1;
            if (segment == 11'(SEGMENT - 1)) begin
                segment <= '0;
            end else begin
                segment <= segment + 11'd1;
            end
            if (pass_cycle == 15'(SAMPLES - 1)) begin
                read_valid <= 1'b0;
                read_flags <= '0;
            end else if (read_valid) begin
                read_flags[0] <= segment == 11'(SEGMENT - 1);
                read_flags[1] <= segment == 11'(SEGMENT - 2);
                read_flags[2] <= 1'b0;
                read_flags[3] <= pass_cycle == 15'(SAMPLES - 2);
            end
        end
    end

    assign read_index = pass_cycle;

    // Code pointer set-up for the coming pass
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            lane_start <= 1'b0;
            preload_start <= 1'b0;
            prepare_base <= '0;
        end else if (flush) begin
            lane_start <= 1'b0;
            preload_start <= 1'b0;
        end else if (state == DELAY) begin
            lane_start <= delay == 9'(LANE_AT_DELAY);
            preload_start <= delay == 9'(PRELOAD_AT_DELAY);
            prepare_base <= pass_base;
        end else if (state == PASS && more) begin
            lane_start <= pass_cycle == 15'(LANE_AT_CYCLE);
            preload_start <= pass_cycle == 15'(PRELOAD_AT_CYCLE);
            prepare_base <= next_base;
        end else begin
            lane_start <= 1'b0;
            preload_start <= 1'b0;
        end
    end

    // Snapshot status
    assign snap_tag = snap_tag_in;
    assign stat_snap_valid = snap_valid;
    assign stat_tag = snap_tag_in;
    assign stat_snap_start = snap_start;

endmodule
