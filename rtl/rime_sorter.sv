// Best four candidates of a search.
// Slots are kept in rank order, and inserting a candidate moves every slot it beats down one place.
// The order is larger metric, then smaller bin, then smaller delay, a single compare of
// {metric, ~bin, ~delay}, and an empty slot loses to any candidate. We compare a new candidate one
// cycle ahead, against the slots and against the candidate that is being inserted meanwhile, so the
// wide compares stay out of the one-cycle insertion loop.
module rime_sorter #(
    parameter int LANES = 112
) (
    input  logic         clk,
    input  logic         rst_sync_n,
    input  logic         search_start,
    input  logic         candidate_valid,
    input  logic [31:0]  candidate_metric,
    input  logic [7:0]   candidate_bin,
    input  logic [14:0]  candidate_delay,
    output logic [3:0]   slot_valid,
    output logic [127:0] slot_metric,
    output logic [31:0]  slot_bin,
    output logic [59:0]  slot_delay
);

    logic [54:0]      candidate_key;
    logic [54:0]      pending_key;
    logic [3:0][54:0] slot_key;
    logic             pending_valid;
    logic [31:0]      pending_metric;
    logic [7:0]       pending_bin;
    logic [14:0]      pending_delay;
    logic [3:0]       pending_beaten;
    logic [3:0]       insert;
    logic [3:0]       beats_slot;
    logic             beats_pending;
    logic [3:0]       beaten;

    // Lane count
    if (LANES != 96 && LANES != 112 && LANES != 128) begin : g_lanes_check
        $error("LANES must be 96, 112 or 128");
    end

    // Sort keys
    assign candidate_key = {candidate_metric, ~candidate_bin, ~candidate_delay};
    assign pending_key = {pending_metric, ~pending_bin, ~pending_delay};
    assign beats_pending = candidate_key > pending_key;

    // Compare against the slots as they will be after the pending insertion
    for (genvar r = 0; r < 4; r++) begin : g_compare
        assign slot_key[r] = {slot_metric[32*r +: 32], ~slot_bin[8*r +: 8], ~slot_delay[15*r +: 15]};
        assign beats_slot[r] = !slot_valid[r] || candidate_key > slot_key[r];
        assign insert[r] = pending_valid && pending_beaten[r];

        if (r == 0) begin : g_top
            assign beaten[r] = insert[r] ? beats_pending : beats_slot[r];
        end else begin : g_lower
            assign beaten[r] = !insert[r] ? beats_slot[r] : insert[r-1] ? beats_slot[r-1] : beats_pending;
        end
    end

    // Pending candidate; search_start drops it with the slots
    always_ff @(posedge clk) begin
        if (!rst_sync_n || search_start) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= candidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        pending_metric <= candidate_metric;
        pending_bin <= candidate_bin;
        pending_delay <= candidate_delay;
        pending_beaten <= beaten;
    end

    // Insertion
    for (genvar r = 0; r < 4; r++) begin : g_slot
        if (r == 0) begin : g_top
            always_ff @(posedge clk) begin
                if (!rst_sync_n || search_start) begin
                    slot_valid[r] <= 1'b0;
                end else if (insert[r]) begin
                    slot_valid[r] <= 1'b1;
                end
            end

            always_ff @(posedge clk) begin
                if (insert[r]) begin
                    slot_metric[32*r +: 32] <= pending_metric;
                    slot_bin[8*r +: 8] <= pending_bin;
                    slot_delay[15*r +: 15] <= pending_delay;
                end
            end
        end else begin : g_lower
            always_ff @(posedge clk) begin
                if (!rst_sync_n || search_start) begin
                    slot_valid[r] <= 1'b0;
                end else if (insert[r]) begin
                    slot_valid[r] <= insert[r-1] ? slot_valid[r-1] : 1'b1;
                end
            end

            always_ff @(posedge clk) begin
                if (insert[r] && insert[r-1]) begin
                    slot_metric[32*r +: 32] <= slot_metric[32*(r-1) +: 32];
                    slot_bin[8*r +: 8] <= slot_bin[8*(r-1) +: 8];
                    slot_delay[15*r +: 15] <= slot_delay[15*(r-1) +: 15];
                end else if (insert[r]) begin
                    slot_metric[32*r +: 32] <= pending_metric;
                    slot_bin[8*r +: 8] <= pending_bin;
                    slot_delay[15*r +: 15] <= pending_delay;
                end
            end
        end
    end

endmodule
