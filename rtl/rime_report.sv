// Report of the sorter's four slots after each pass.
// The burst starts a fixed number of cycles after the combiner's pass_done, so the report leaves at
// the same offset from the pass's last sample every pass. Ranks 0 to 3 follow on consecutive cycles
// and every output is a register that reads 0 between bursts.
module rime_report #(
    parameter int LANES = 112
) (
    input  logic         clk,
    input  logic         rst_sync_n,
    // abort is the boundary name; it only clashes with a C++ word in Verilator's own output
    /* verilator lint_off SYMRSVDWORD */
    input  logic         abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic         pass_done,
    input  logic [7:0]   snap_tag,
    input  logic [3:0]   slot_valid,
    input  logic [127:0] slot_metric,
    input  logic [31:0]  slot_bin,
    input  logic [59:0]  slot_delay,
    output logic         rpt_valid,
    output logic [1:0]   rpt_rank,
    output logic [14:0]  rpt_delay,
    output logic [7:0]   rpt_bin,
    output logic [31:0]  rpt_metric,
    output logic [7:0]   rpt_tag,
    output logic         rpt_last
);

    // pass_done is registered LANES + 9 edges after the edge that takes ws_pass_last. Loading 9 here
    // registers rank 0 ten edges later, at LANES + 19, and rank 3 at LANES + 22.
    localparam logic [3:0] WAIT_CYCLES = 4'd9;

    logic [3:0] wait_count;
    logic       burst_active;
    logic [1:0] burst_rank;
    logic       beat;

    // Lane count
    if (LANES != 96 && LANES != 112 && LANES != 128) begin : g_lanes_check
        $error("LANES must be 96, 112 or 128");
    end

    // Wait after the pass; an abort withdraws a burst that has not started
    always_ff @(posedge clk) begin
        if (!rst_sync_n || abort) begin
            wait_count <= '0;
        end else if (pass_done) begin
            wait_count <= WAIT_CYCLES;
        end else if (wait_count != '0) begin
            wait_count <= wait_count - 4'd1;
        end
    end

    // Rank of the beat registered at the next edge
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            burst_active <= 1'b0;
            burst_rank <= '0;
        end else if (abort && (!burst_active || burst_rank == 2'd0)) begin
            burst_active <= 1'b0;
            burst_rank <= '0;
        end else if (wait_count == 4'd2) begin
            burst_active <= 1'b1;
            burst_rank <= '0;
        end else if (burst_active) begin
            burst_active <= burst_rank != 2'd3;
            burst_rank <= burst_rank + 2'd1;
        end
    end

    assign beat = burst_active && !(abort && burst_rank == 2'd0);

    // Beats
    always_ff @(posedge clk) begin
        if (!rst_sync_n || !beat) begin
            rpt_valid <= 1'b0;
            rpt_rank <= '0;
            rpt_delay <= '0;
            rpt_bin <= '0;
            rpt_metric <= '0;
            rpt_tag <= '0;
            rpt_last <= 1'b0;
        end else begin
            rpt_valid <= 1'b1;
            rpt_rank <= burst_rank;
            rpt_tag <= snap_tag;
            rpt_last <= burst_rank == 2'd3;
            if (slot_valid[burst_rank]) begin
                rpt_delay <= slot_delay[15*burst_rank +: 15];
                rpt_bin <= slot_bin[8*burst_rank +: 8];
                rpt_metric <= slot_metric[32*burst_rank +: 32];
            end else begin
                rpt_delay <= 15'h7FFF;
                rpt_bin <= 8'hFF;
                rpt_metric <= '0;
            end
        end
    end

endmodule
