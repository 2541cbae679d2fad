// Simulation model of the kit's clock-gate cell, for the project's own simulations
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
