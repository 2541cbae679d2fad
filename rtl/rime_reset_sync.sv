// Reset synchronizer. The port reset clears the first two stages at once and they release on the
// second clock edge. Two plain flops follow, so that the domain's reset is asserted as well as
// released on a clock edge: every flop of the domain sees the same edge, and the reset network is
// timed from the last flop as an ordinary path.
module rime_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic [1:0] stage;
    logic [1:0] assert_sync;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // The first stage may go metastable when the port reset falls; the second resolves it
    always_ff @(posedge clk) begin
        assert_sync <= {assert_sync[0], stage[1]};
    end

    // Under test_mode the port reset drives the flops directly, so scan capture controls it
    assign rst_out_n = test_mode ? rst_in_n : assert_sync[1];

endmodule
