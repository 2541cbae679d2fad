// Scan shift through every chain of the layout netlist, pattern in at scan_in and checked at scan_out
`timescale 1ns/1ps

module scan_shift_tb;

    // LENGTH and INVERTED of each chain
    `include "chains.svh"

    localparam int CHAINS = 17;
    localparam int MAX_LENGTH = 4096;
    localparam int MAX_CYCLES = 2 * MAX_LENGTH + 16;

    logic        clk = 1'b0;
    logic        scan_en = 1'b0;
    logic [16:0] scan_in = '0;
    logic [16:0] scan_out;

    // Both clocks run together in shift mode, and the resets stay released
    rime_acq dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (clk),
        .ring_rst_n     (1'b1),
        .smp_valid      (1'b0),
        .smp_i          (4'd0),
        .smp_q          (4'd0),
        .rpt_valid      (),
        .rpt_rank       (),
        .rpt_delay      (),
        .rpt_bin        (),
        .rpt_metric     (),
        .rpt_tag        (),
        .rpt_last       (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (scan_en),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    bit pattern [CHAINS][MAX_CYCLES];
    int unsigned state [CHAINS];
    int checked [CHAINS];
    int wrong [CHAINS];

    function automatic int unsigned xorshift(int unsigned value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    initial begin
        int longest;
        int cycles;
        int failures;
        bit expected;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] < 1 || LENGTH[chain] > MAX_LENGTH) begin
                $fatal(1, "SCAN FAIL chain %0d has length %0d", chain, LENGTH[chain]);
            end
            longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
            state[chain] = 32'h9E37_79B9 * (chain + 1);
        end

        // Every chain is loaded once and unloaded once, with some cycles over
        cycles = 2 * longest + 16;

        // The clock gates take their test enable while clk is low
        #5 scan_en = 1'b1;
        #5;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = xorshift(state[chain]);
                pattern[chain][cycle] = state[chain][16];
                scan_in[chain] = state[chain][16];
            end
            #5 clk = 1'b1;
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain] - 1) begin
                    expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        wrong[chain]++;
                        if (wrong[chain] <= 3) begin
                            $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                    end
                end
            end
            #4 clk = 1'b0;
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain],
                     checked[chain], wrong[chain]);
            failures += wrong[chain];
        end
        $display("%0d shift cycles", cycles);
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
