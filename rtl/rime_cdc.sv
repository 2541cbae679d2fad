// Crossing between the register ring (ring_clk) and the core (clk). The ring's command request carries the
// command code and set-up as held data, and the core answers it with the refusal bits. A second request from
// the ring fetches a held copy of the core's status over and over. The third handshake is core_ready, which
// falls with a core reset and rises again only after the ring has seen it low and withdrawn its requests.
module rime_cdc (
    input  logic        clk,
    input  logic        rst_sync_n,
    input  logic        ring_clk,
    input  logic        ring_rst_sync_n,

    input  logic        ring_command_start,
    input  logic [1:0]  ring_command_code,
    input  logic [26:0] ring_code_init,
    input  logic [31:0] ring_dop_start,
    input  logic [31:0] ring_dop_step,
    input  logic [23:0] ring_search_size,
    output logic        ring_command_pending,
    output logic        ring_core_ready,
    output logic        ring_command_dropped,
    output logic        ring_refused_valid,
    output logic [2:0]  ring_refused,
    output logic        ring_status_busy,
    output logic [1:0]  ring_status_phase,
    output logic        ring_status_snap_valid,
    output logic [7:0]  ring_status_tag,
    output logic [31:0] ring_status_snap_start,

    output logic        cmd_valid,
    output logic [1:0]  cmd_code,
    output logic [26:0] cfg_code_init,
    output logic [31:0] cfg_dop_start,
    output logic [31:0] cfg_dop_step,
    output logic [7:0]  cfg_bin_count,
    output logic [7:0]  cfg_pass_first,
    output logic [7:0]  cfg_pass_count,
    input  logic        cmd_take,
    input  logic [2:0]  cmd_refused,
    input  logic        stat_busy,
    input  logic [1:0]  stat_phase,
    input  logic        stat_snap_valid,
    input  logic [7:0]  stat_tag,
    input  logic [31:0] stat_snap_start
);

    localparam int STATUS_BITS = 44;

    // Ring side
    logic                   core_ready_sync;
    logic                   ready_low_seen;
    logic                   ready_ring;
    logic                   withdraw;
    logic [1:0]             command_code_hold;
    logic                   command_waiting;
    logic                   command_request;
    logic                   command_ack_sync;
    logic                   command_answered;
    logic                   refresh_wanted;
    logic                   refresh_running;
    logic                   status_request;
    logic                   status_ack_sync;
    logic                   status_raise;
    logic                   status_answered;
    logic [STATUS_BITS-1:0] status_copy;

    // Core side
    logic                   request_sync;
    logic                   request_seen;
    logic                   request_load;
    logic                   command_ack;
    logic [2:0]             refused_hold;
    logic                   ready_ack_sync;
    logic                   core_ready;
    logic                   status_request_sync;
    logic                   status_serve;
    logic                   status_ack;
    logic [STATUS_BITS-1:0] status_hold;

    // Synchronizers into the ring domain
    rime_sync u_command_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_sync_n),
        .d     (command_ack),
        .q     (command_ack_sync)
    );

    rime_sync u_status_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_sync_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    // Left out of the ring reset so that the ring knows the core's state as soon as its own reset ends,
    // instead of reading a false "not ready" and making the core wait a round trip.
    rime_sync u_core_ready_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    // Synchronizers into the core domain. The two request synchronizers are left out of the core reset,
    // because core_ready may rise only on a request that is really low, and a stage cleared by the core
    // reset would show a low that the ring never drove.
    rime_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (command_request),
        .q     (request_sync)
    );

    rime_sync u_status_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (status_request),
        .q     (status_request_sync)
    );

    rime_sync u_ready_ack_sync (
        .clk   (clk),
        .rst_n (rst_sync_n),
        .d     (ready_low_seen),
        .q     (ready_ack_sync)
    );

    // Ring view of core_ready. Seeing it low withdraws everything in flight and acknowledges the low.
    // Readiness is reported one cycle after the acknowledge drops. A second core reset that ends on the old
    // acknowledge is then over before any new request can rise, so the ring cannot report a command dropped
    // that the core has taken.
    assign withdraw = !core_ready_sync;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            ready_low_seen <= 1'b0;
            ready_ring <= 1'b0;
        end else begin
            ready_low_seen <= !core_ready_sync;
            ready_ring <= core_ready_sync && !ready_low_seen;
        end
    end

    assign ring_core_ready = core_ready_sync && ready_ring;

    // Ring command handshake. The code is held one cycle before the request rises, so it has settled at
    // the core by the time the core sees the request.
    assign command_answered = command_request && command_ack_sync && !withdraw;
    assign ring_command_dropped = withdraw && (command_waiting || command_request);

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            command_code_hold <= '0;
        end else if (ring_command_start) begin
            command_code_hold <= ring_command_code;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            command_waiting <= 1'b0;
            command_request <= 1'b0;
        end else if (withdraw) begin
            command_waiting <= 1'b0;
            command_request <= 1'b0;
        end else if (ring_command_start) begin
            command_waiting <= 1'b1;
        end else if (command_waiting && !command_ack_sync) begin
            command_waiting <= 1'b0;
            command_request <= 1'b1;
        end else if (command_answered) begin
            command_request <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            ring_refused_valid <= 1'b0;
            ring_refused <= '0;
        end else begin
            ring_refused_valid <= command_answered;
            if (command_answered) begin
                ring_refused <= refused_hold;
            end
        end
    end

    // PENDING stays up after the acknowledge until a status sample requested after it has arrived, so
    // that STATUS already shows the command's effect when PENDING falls.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            refresh_wanted <= 1'b0;
            refresh_running <= 1'b0;
        end else if (withdraw) begin
            refresh_wanted <= 1'b0;
            refresh_running <= 1'b0;
        end else begin
            if (command_answered) begin
                refresh_wanted <= 1'b1;
            end else if (status_raise) begin
                refresh_wanted <= 1'b0;
            end
            if (status_raise) begin
                refresh_running <= refresh_wanted;
            end else if (status_answered) begin
                refresh_running <= 1'b0;
            end
        end
    end

    assign ring_command_pending = command_waiting || command_request || refresh_wanted || refresh_running;

    // Ring status handshake, repeated for as long as the core is ready. A core reset returns every status
    // field to 0, so the copy is cleared when the ring sees core_ready low.
    assign status_raise = !status_request && !status_ack_sync && ring_core_ready;
    assign status_answered = status_request && status_ack_sync && !withdraw;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            status_request <= 1'b0;
            status_copy <= '0;
        end else if (withdraw) begin
            status_request <= 1'b0;
            status_copy <= '0;
        end else if (status_raise) begin
            status_request <= 1'b1;
        end else if (status_answered) begin
            status_request <= 1'b0;
            status_copy <= status_hold;
        end
    end

    // The copy is cleared one ring edge after core_ready_sync falls, while CORE_READY follows
    // core_ready_sync at once. Its outputs are therefore gated by core_ready_sync, so that a read that
    // shows CORE_READY = 0 shows every field of the core as 0.
    assign ring_status_busy = status_copy[0] && core_ready_sync;
    assign ring_status_phase = status_copy[2:1] & {2{core_ready_sync}};
    assign ring_status_snap_valid = status_copy[3] && core_ready_sync;
    assign ring_status_tag = status_copy[11:4] & {8{core_ready_sync}};
    assign ring_status_snap_start = status_copy[43:12] & {32{core_ready_sync}};

    // Core ready handshake. After a reset core_ready rises only once the ring has acknowledged the low and
    // both requests are seen low. A request that the core took before its reset therefore cannot be taken
    // again, and one that the ring withdraws while raising the acknowledge cannot slip through on
    // synchronizer skew. Both handshakes on the core side act only while core_ready is high.
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            core_ready <= 1'b0;
        end else if (ready_ack_sync && !request_sync && !status_request_sync) begin
            core_ready <= 1'b1;
        end
    end

    // Core command handshake
    assign request_load = request_sync && !request_seen;
    assign cmd_valid = request_sync && request_seen && core_ready && !command_ack;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            request_seen <= 1'b0;
            command_ack <= 1'b0;
        end else begin
            request_seen <= request_sync;
            if (cmd_valid && cmd_take) begin
                command_ack <= 1'b1;
            end else if (!request_sync) begin
                command_ack <= 1'b0;
            end
        end
    end

    // Set-up copy, loaded when the request is first seen and stable while cmd_valid
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            cmd_code <= '0;
            cfg_code_init <= '0;
            cfg_dop_start <= '0;
            cfg_dop_step <= '0;
            cfg_bin_count <= '0;
            cfg_pass_first <= '0;
            cfg_pass_count <= '0;
        end else if (request_load) begin
            cmd_code <= command_code_hold;
            cfg_code_init <= ring_code_init;
            cfg_dop_start <= ring_dop_start;
            cfg_dop_step <= ring_dop_step;
            cfg_bin_count <= ring_search_size[7:0];
            cfg_pass_first <= ring_search_size[15:8];
            cfg_pass_count <= ring_search_size[23:16];
        end
    end

    // Refusal bits travel back with the acknowledge. They have no reset because a core reset must not
    // change them while the ring may be sampling them.
    always_ff @(posedge clk) begin
        if (cmd_valid && cmd_take) begin
            refused_hold <= cmd_refused;
        end
    end

    // Core status handshake
    assign status_serve = status_request_sync && core_ready && !status_ack;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            status_ack <= 1'b0;
        end else begin
            if (status_serve) begin
                status_ack <= 1'b1;
            end else if (!status_request_sync) begin
                status_ack <= 1'b0;
            end
        end
    end

    // No reset, for the same reason as refused_hold
    always_ff @(posedge clk) begin
        if (status_serve) begin
            status_hold <= {stat_snap_start, stat_tag, stat_snap_valid, stat_phase, stat_busy};
        end
    end

endmodule
