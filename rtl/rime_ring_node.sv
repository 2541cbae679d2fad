// Register ring node. Every byte leaves one ring_clk cycle after it arrives, and we take a frame only when
// its first byte follows an idle cycle, so a node leaving reset mid-frame waits for the next one. In a read
// addressed to us the data bytes leave carrying the register value as it was when the command byte arrived,
// and a write is applied at the edge that takes the last data byte. Commands are refused here while one is
// pending or the core is not ready, and otherwise handed to rime_cdc together with the set-up registers.
module rime_ring_node #(
    parameter int LANES = 112
) (
    input  logic        ring_clk,
    input  logic        ring_rst_sync_n,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    output logic        ring_command_start,
    output logic [1:0]  ring_command_code,
    output logic [26:0] ring_code_init,
    output logic [31:0] ring_dop_start,
    output logic [31:0] ring_dop_step,
    output logic [23:0] ring_search_size,

    input  logic        ring_command_pending,
    input  logic        ring_core_ready,
    input  logic        ring_command_dropped,
    input  logic        ring_refused_valid,
    input  logic [2:0]  ring_refused,
    input  logic        ring_status_busy,
    input  logic [1:0]  ring_status_phase,
    input  logic        ring_status_snap_valid,
    input  logic [7:0]  ring_status_tag,
    input  logic [31:0] ring_status_snap_start
);

    localparam logic [7:0]  NODE_ID = 8'h2C;
    localparam logic [15:0] BLOCK_ID = 16'h4C32;

    localparam logic [6:0] ADDRESS_ID = 7'd0;
    localparam logic [6:0] ADDRESS_CONTROL = 7'd1;
    localparam logic [6:0] ADDRESS_STATUS = 7'd2;
    localparam logic [6:0] ADDRESS_CODE_INIT = 7'd3;
    localparam logic [6:0] ADDRESS_DOP_START = 7'd4;
    localparam logic [6:0] ADDRESS_DOP_STEP = 7'd5;
    localparam logic [6:0] ADDRESS_SEARCH_SIZE = 7'd6;
    localparam logic [6:0] ADDRESS_SNAP_START = 7'd7;

    localparam logic [1:0] CODE_CLEAR = 2'd0;

    // Position of the next byte in the frame: 0 outside a frame, 1 command, 2 to 5 data bytes d0 to d3
    localparam logic [2:0] POSITION_IDLE = 3'd0;
    localparam logic [2:0] POSITION_COMMAND = 3'd1;
    localparam logic [2:0] POSITION_LAST = 3'd5;

    // Error flags in STATUS[21:16] order
    localparam int ERROR_PENDING = 3;
    localparam int ERROR_NOT_READY = 4;
    localparam int ERROR_DROPPED = 5;

    logic        previous_valid;
    logic [2:0]  position;
    logic        addressed;
    logic        frame_read;
    logic        frame_write;
    logic [6:0]  frame_address;
    logic [31:0] frame_data;

    logic        command_byte;
    logic        data_byte;
    logic        last_byte;
    logic [31:0] write_word;
    logic        write_strobe;
    logic        control_write;
    logic        setup_write;
    logic        command_write;
    logic        clear_errors;
    logic [5:0]  error_set;
    logic [5:0]  error_flags;

    logic [26:0] code_init;
    logic [31:0] dop_start;
    logic [31:0] dop_step;
    logic [23:0] search_size;

    logic [31:0] status_word;
    logic [31:0] read_value;

    // Frame decode
    assign command_byte = ring_in_valid && (position == POSITION_COMMAND);
    assign data_byte = ring_in_valid && (position > POSITION_COMMAND);
    assign last_byte = ring_in_valid && (position == POSITION_LAST);

    // The node watches the line during its own reset too, so a frame that starts in the first cycle
    // after reset is taken when the cycle before it was idle. That needs this flop free of reset.
    always_ff @(posedge ring_clk) begin
        previous_valid <= ring_in_valid;
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            position <= POSITION_IDLE;
        end else if (!ring_in_valid) begin
            position <= POSITION_IDLE;
        end else if (!previous_valid) begin
            position <= POSITION_COMMAND;
        end else if (position == POSITION_IDLE || position == POSITION_LAST) begin
            position <= POSITION_IDLE;
        end else begin
            position <= position + 3'd1;
        end
    end

    // Frame header
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            addressed <= 1'b0;
            frame_read <= 1'b0;
            frame_write <= 1'b0;
            frame_address <= '0;
        end else if (ring_in_valid && !previous_valid) begin
            addressed <= (ring_in_data == NODE_ID);
        end else if (command_byte) begin
            frame_read <= addressed && !ring_in_data[7];
            frame_write <= addressed && ring_in_data[7];
            frame_address <= ring_in_data[6:0];
        end
    end

    // Read value at the command byte, then shifted out a byte at a time. Write data shifts in behind it,
    // so at d3 the register holds d2, d1 and d0 in its upper three bytes.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            frame_data <= '0;
        end else if (command_byte && addressed) begin
            frame_data <= read_value;
        end else if (data_byte) begin
            frame_data <= {ring_in_data, frame_data[31:8]};
        end
    end

    // Pass-through with read substitution
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (!ring_in_valid) begin
                ring_out_data <= '0;
            end else if (data_byte && frame_read) begin
                ring_out_data <= frame_data[7:0];
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

    // Write decode at d3
    assign write_word = {ring_in_data, frame_data[31:8]};
    assign write_strobe = last_byte && frame_write;
    assign control_write = write_strobe && (frame_address == ADDRESS_CONTROL);
    assign setup_write = write_strobe && (frame_address >= ADDRESS_CODE_INIT) && (frame_address <= ADDRESS_SEARCH_SIZE);
    assign clear_errors = control_write && (write_word[1:0] == CODE_CLEAR);
    assign command_write = control_write && (write_word[1:0] != CODE_CLEAR);

    assign ring_command_start = command_write && !ring_command_pending && ring_core_ready;
    assign ring_command_code = write_word[1:0];

    // Set-up registers, frozen while a command is pending
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            code_init <= '0;
            dop_start <= '0;
            dop_step <= '0;
            search_size <= '0;
        end else if (setup_write && !ring_command_pending) begin
            case (frame_address)
                ADDRESS_CODE_INIT: code_init <= write_word[26:0];
                ADDRESS_DOP_START: dop_start <= write_word;
                ADDRESS_DOP_STEP: dop_step <= write_word;
                ADDRESS_SEARCH_SIZE: search_size <= write_word[23:0];
                default: ;
            endcase
        end
    end

    assign ring_code_init = code_init;
    assign ring_dop_start = dop_start;
    assign ring_dop_step = dop_step;
    assign ring_search_size = search_size;

    // Sticky errors. A refusal or a drop in the same cycle as CLEAR is kept, so no error goes unseen.
    always_comb begin
        error_set = '0;
        error_set[2:0] = ring_refused_valid ? ring_refused : 3'b000;
        error_set[ERROR_PENDING] = (command_write || setup_write) && ring_command_pending;
        error_set[ERROR_NOT_READY] = command_write && !ring_core_ready;
        error_set[ERROR_DROPPED] = ring_command_dropped;
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            error_flags <= '0;
        end else if (clear_errors) begin
            error_flags <= error_set;
        end else begin
            error_flags <= error_flags | error_set;
        end
    end

    // Register read
    assign status_word = {10'd0,
                          error_flags,
                          ring_status_tag,
                          2'b00,
                          ring_command_pending,
                          ring_status_snap_valid,
                          ring_core_ready,
                          ring_status_phase,
                          ring_status_busy};

    always_comb begin
        case (ring_in_data[6:0])
            ADDRESS_ID: read_value = {8'd0, 8'(LANES), BLOCK_ID};
            ADDRESS_STATUS: read_value = status_word;
            ADDRESS_CODE_INIT: read_value = {5'd0, code_init};
            ADDRESS_DOP_START: read_value = dop_start;
            ADDRESS_DOP_STEP: read_value = dop_step;
            ADDRESS_SEARCH_SIZE: read_value = {8'd0, search_size};
            ADDRESS_SNAP_START: read_value = ring_status_snap_start;
            default: read_value = '0;
        endcase
    end

endmodule
