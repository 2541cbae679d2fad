// Sample port and snapshot capture.
// Every sample taken by the port register is counted, and during a capture the next 20,460 samples
// are packed eight to a word and written to the snapshot banks. The first sample is the one the port
// register takes at the edge where the capture command is taken, or the first one after it. The last
// word carries four samples, and the snapshot becomes valid at the edge that writes it.
module rime_capture (
    input  logic        clk,
    input  logic        rst_sync_n,
    input  logic        scan_en,

    input  logic        smp_valid,
    input  logic [3:0]  smp_i,
    input  logic [3:0]  smp_q,

    input  logic        capture_start,
    input  logic        flush,
    output logic        capture_done,

    output logic        write_valid,
    output logic [3:0]  write_bank,
    output logic [7:0]  write_addr,
    output logic [63:0] write_data,

    output logic        snap_valid,
    output logic [7:0]  snap_tag,
    output logic [31:0] snap_start
);

    localparam int unsigned SAMPLES = 20460;

    // Port register
    logic       port_valid;
    logic [7:0] port_sample;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            port_valid <= 1'b0;
            port_sample <= 8'h00;
        end else begin
            port_valid <= smp_valid;
            port_sample <= {smp_q, smp_i};
        end
    end

    // Samples seen since reset
    logic [31:0] sample_count;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            sample_count <= '0;
        end else if (port_valid) begin
            sample_count <= sample_count + 32'd1;
        end
    end

    // Capture window
    logic        active;
    logic        accept;
    logic [14:0] index;
    logic [14:0] index_now;
    logic        last_sample;

    assign accept = port_valid && (active || capture_start) && !flush;
    assign index_now = capture_start ? 15'd0 : index;
    assign last_sample = index_now == 15'(SAMPLES - 1);

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            active <= 1'b0;
        end else if (flush) begin
            active <= 1'b0;
        end else if (accept && last_sample) begin
            active <= 1'b0;
        end else if (capture_start) begin
            active <= 1'b1;
        end
    end

    // Packing clock gate
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = capture_start || (active && port_valid) || write_valid || !rst_sync_n;

    rime_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Word assembly
    // Slots above the new sample are written as zero, which fills the short last word.
    logic [55:0] pack;
    logic [63:0] word;

    always_comb begin
        for (int slot = 0; slot < 7; slot++) begin
            if (slot < int'(index_now[2:0])) begin
                word[8*slot +: 8] = pack[8*slot +: 8];
            end else if (slot == int'(index_now[2:0])) begin
                word[8*slot +: 8] = port_sample;
            end else begin
                word[8*slot +: 8] = 8'h00;
            end
        end
        word[63:56] = (index_now[2:0] == 3'd7) ? port_sample : 8'h00;
    end

    // Packing and bank writes
    logic        write_last;
    logic [31:0] start_count;

    always_ff @(posedge gated_clk) begin
        if (!rst_sync_n) begin
            index <= '0;
            pack <= '0;
            write_valid <= 1'b0;
            write_bank <= '0;
            write_addr <= '0;
            write_data <= '0;
            write_last <= 1'b0;
            start_count <= '0;
        end else begin
            write_valid <= 1'b0;
            write_last <= 1'b0;

            if (capture_start) begin
                index <= '0;
            end

            if (accept) begin
                index <= index_now + 15'd1;
                for (int slot = 0; slot < 7; slot++) begin
                    if (index_now[2:0] == 3'(slot)) begin
                        pack[8*slot +: 8] <= port_sample;
                    end
                end

                if (index_now == 15'd0) begin
                    start_count <= sample_count;
                end

                if (index_now[2:0] == 3'd7 || last_sample) begin
                    write_valid <= 1'b1;
                    write_bank <= index_now[14:11];
                    write_addr <= index_now[10:3];
                    write_data <= word;
                    write_last <= last_sample;
                end
            end
        end
    end

    // Snapshot status
    always_ff @(posedge gated_clk) begin
        if (!rst_sync_n) begin
            snap_valid <= 1'b0;
            snap_tag <= '0;
            snap_start <= '0;
        end else if (write_last) begin
            snap_valid <= 1'b1;
            snap_tag <= snap_tag + 8'd1;
            snap_start <= start_count;
        end else if (capture_start) begin
            snap_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            capture_done <= 1'b0;
        end else begin
            capture_done <= accept && last_sample;
        end
    end

endmodule
