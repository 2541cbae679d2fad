// Four-state run of the RTL: once both resets have acted, no control output may be unknown
`timescale 1ns/1ps

module xcheck_tb;

    localparam int CYCLES = 4000;
    localparam logic [7:0] NODE_ID = 8'h2C;
    localparam logic [6:0] REG_ID = 7'd0;
    localparam logic [6:0] REG_STATUS = 7'd2;
    localparam logic [6:0] REG_CODE_INIT = 7'd3;
    localparam logic [31:0] CODE_INIT = 32'h078A_1FB4;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [3:0]  smp_i = '0;
    logic [3:0]  smp_q = '0;
    logic        rpt_valid;
    logic [1:0]  rpt_rank;
    logic [14:0] rpt_delay;
    logic [7:0]  rpt_bin;
    logic [31:0] rpt_metric;
    logic [7:0]  rpt_tag;
    logic        rpt_last;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [16:0] scan_out;

    rime_acq dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .rpt_valid      (rpt_valid),
        .rpt_rank       (rpt_rank),
        .rpt_delay      (rpt_delay),
        .rpt_bin        (rpt_bin),
        .rpt_metric     (rpt_metric),
        .rpt_tag        (rpt_tag),
        .rpt_last       (rpt_last),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out)
    );

    // clocks, the ring's offset so that its edges drift against clk
    always #0.48875 clk = ~clk;
    initial begin
        #7.313;
        forever #10 ring_clk = ~ring_clk;
    end

    int  cycle = 0;
    int  checked = 0;
    int  failures = 0;
    bit  checking = 1'b0;

    task automatic fail(string message);
        failures++;
        $display("XCHECK FAIL cycle %0d: %s", cycle, message);
    endtask

    // Icarus's $isunknown can report X on known vectors, so an XOR reduction is used instead
    always @(negedge clk) begin
        cycle++;
        if (checking) begin
            checked++;
            if (^rpt_valid === 1'bx) fail($sformatf("rpt_valid is %b", rpt_valid));
            if (^rpt_last === 1'bx) fail($sformatf("rpt_last is %b", rpt_last));
            if (^rpt_rank === 1'bx) fail($sformatf("rpt_rank is %b", rpt_rank));
            if (^ring_out_valid === 1'bx) fail($sformatf("ring_out_valid is %b", ring_out_valid));
            if (^ring_out_data === 1'bx) fail($sformatf("ring_out_data is %b", ring_out_data));
            if (ring_out_valid === 1'b0 && ring_out_data !== 8'd0) begin
                fail($sformatf("ring_out_data is %h while not valid", ring_out_data));
            end
        end
        if (failures >= 10) begin
            $display("XCHECK FAIL");
            $finish;
        end
    end

    // samples at random, from the end of the core reset
    always @(negedge clk) begin
        if (rst_n) begin
            smp_valid <= ($urandom % 4) == 0;
            smp_i <= $urandom;
            smp_q <= $urandom;
        end
    end

    // One frame on the ring; d0 to d3 come back in the cycles after the ring edges that take them
    task automatic ring_frame(input logic [7:0] command, input logic [31:0] data, output logic [31:0] returned);
        logic [7:0] bytes [6];
        bytes = '{NODE_ID, command, data[7:0], data[15:8], data[23:16], data[31:24]};
        for (int index = 0; index <= 6; index++) begin
            @(negedge ring_clk);
            if (index >= 3) begin
                returned[8 * (index - 3) +: 8] = ring_out_data;
            end
            ring_in_valid = index < 6;
            ring_in_data = index < 6 ? bytes[index] : 8'h00;
        end
        @(negedge ring_clk);
    endtask

    task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
        ring_frame({1'b0, address}, 32'd0, value);
        if (^value === 1'bx) fail($sformatf("register %0d reads %h", address, value));
    endtask

    initial begin
        logic [31:0] value;

        // both resets act for a few edges of their clocks before any check
        repeat (4) @(posedge ring_clk);
        checking = 1'b1;
        repeat (2) @(posedge ring_clk);
        @(negedge clk) rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (8) @(negedge ring_clk);

        // register write and reads
        ring_frame({1'b1, REG_CODE_INIT}, CODE_INIT, value);
        ring_read(REG_CODE_INIT, value);
        if (value !== CODE_INIT) fail($sformatf("CODE_INIT reads %h, written %h", value, CODE_INIT));
        ring_read(REG_ID, value);
        if (value[15:0] !== 16'h4C32) fail($sformatf("ID reads %h", value));
        ring_read(REG_STATUS, value);
        $display("STATUS %h after the write", value);

        wait (cycle >= CYCLES);
        $display("%0d cycles checked, last at cycle %0d", checked, cycle);
        if (failures == 0 && checked > CYCLES / 2) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
