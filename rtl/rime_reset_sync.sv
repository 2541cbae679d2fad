// Reset synchronizer: asserts at once, releases on the second clock edge
module rime_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Under test_mode the port reset drives the flops directly, so scan capture controls it
    assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
