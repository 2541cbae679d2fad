// Snapshot store: ten 256x64 banks on one address bus, and the read path to the sample register.
// The sequencer's sample index drives the bus directly, so the banks and the read address register
// take it at the same edge (stage 1). In the next cycle the active bank's word is cut to one sample
// beside the bank, the ten results are selected by bank, and the sample register takes it (stage 2).
// Capture writes take the bus whenever they occur. They never meet a read, because a search starts
// only after the capture has ended.
module rime_snapshot (
    input  logic        clk,
    input  logic        rst_sync_n,

    input  logic        write_valid,
    input  logic [3:0]  write_bank,
    input  logic [7:0]  write_addr,
    input  logic [63:0] write_data,

    input  logic        read_valid,
    input  logic [14:0] read_index,
    input  logic [3:0]  read_flags,
    input  logic        flush,

    output logic        sample_valid,
    output logic [7:0]  sample,
    output logic [3:0]  sample_flags
);

    localparam int BANKS = 10;

    // Shared address bus
    logic [7:0]  bus_addr;
    logic [3:0]  bus_bank;
    logic        bus_active;

    assign bus_addr = write_valid ? write_addr : read_index[10:3];
    assign bus_bank = write_valid ? write_bank : read_index[14:11];
    assign bus_active = write_valid || read_valid;

    // Read address register
    logic       address_valid;
    logic [3:0] address_bank;
    logic [3:0] address_flags;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            address_valid <= 1'b0;
            address_bank <= '0;
            address_flags <= '0;
        end else begin
            address_valid <= read_valid && !write_valid && !flush;
            address_bank <= read_index[14:11];
            address_flags <= (read_valid && !flush) ? read_flags : 4'h0;
        end
    end

    // Banks and slot select
    logic [7:0] bank_sample [BANKS];

    // Every bank has its own copy of the slot register, placed beside its slot select, so that
    // the select does not cross the snapshot rows. keep stops synthesis from merging the copies.
    for (genvar i = 0; i < BANKS; i++) begin : g_bank
        logic [63:0] rdata;
        logic [2:0]  slot;

        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_sync_n) begin
                slot <= '0;
            end else begin
                slot <= read_index[2:0];
            end
        end

        rime_sram_256x64 u_sram (
            .clk   (clk),
            .ce    (bus_active && bus_bank == 4'(i)),
            .we    (write_valid),
            .addr  (bus_addr),
            .wdata (write_data),
            .rdata (rdata)
        );

        assign bank_sample[i] = rdata[8*slot +: 8];
    end

    // Bank select and sample register
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            sample_valid <= 1'b0;
            sample <= '0;
            sample_flags <= '0;
        end else if (address_valid && !flush) begin
            sample_valid <= 1'b1;
            sample <= bank_sample[address_bank];
            sample_flags <= address_flags;
        end else begin
            sample_valid <= 1'b0;
            sample <= '0;
            sample_flags <= '0;
        end
    end

endmodule
