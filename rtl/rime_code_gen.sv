// CM code generator: loads the code RAM with the 10,230 chips of one PRN.
// The 27-stage shift register (IS-GPS-200, Section 3.2.1.4) starts from CODE_INIT and gives one chip
// a cycle from its least significant stage. Chips are gathered 64 to a word, chip j in bit j mod 64
// of word j/64, and the last word holds 54 chips with its upper ten bits zero. The register stops
// after 10,229 shifts, where it must hold the end state of IS-GPS-200, Table 3-IIa.
module rime_code_gen (
    input  logic        clk,
    input  logic        rst_sync_n,

    input  logic        code_start,
    input  logic [26:0] code_init,
    input  logic        flush,
    output logic        code_done,

    output logic        write_valid,
    output logic [7:0]  write_addr,
    output logic [63:0] write_data
);

    localparam int unsigned CHIPS = 10230;

    // Feedback taps of 1112225171 octal, seen from the output stage
    localparam logic [26:0] TAPS = 27'(30'o1112225171 >> 1);

    logic        running;
    logic [26:0] state;
    logic [13:0] chip;
    logic [62:0] gather;
    logic [63:0] gather_next;
    logic        chip_last;

    assign gather_next = {state[0], gather};
    assign chip_last = chip == 14'(CHIPS - 1);

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            running <= 1'b0;
            state <= '0;
            chip <= '0;
            gather <= '0;
            write_valid <= 1'b0;
            write_addr <= '0;
            write_data <= '0;
            code_done <= 1'b0;
        end else if (flush) begin
            running <= 1'b0;
            write_valid <= 1'b0;
            code_done <= 1'b0;
        end else if (code_start) begin
            running <= 1'b1;
            state <= code_init;
            chip <= '0;
            write_valid <= 1'b0;
            code_done <= 1'b0;
        end else if (running) begin
            gather <= gather_next[63:1];
            chip <= chip + 14'd1;
            write_valid <= 1'b0;
            code_done <= 1'b0;

            if (chip_last) begin
                running <= 1'b0;
            end else if (state[0]) begin
                state <= (state >> 1) ^ TAPS;
            end else begin
                state <= state >> 1;
            end

            if (chip[5:0] == 6'd63) begin
                write_valid <= 1'b1;
                write_addr <= chip[13:6];
                write_data <= gather_next;
            end

            // The short last word is moved down so that chip 10,176 lands in bit 0
            if (chip_last) begin
                write_valid <= 1'b1;
                write_addr <= chip[13:6];
                write_data <= {10'h000, gather_next[63:10]};
                code_done <= 1'b1;
            end
        end else begin
            write_valid <= 1'b0;
            code_done <= 1'b0;
        end
    end

endmodule
