// Link power management commands

module link_power (
    input  wire        clock,
    input  wire        reset,
    input  wire        link_reset,

    // port state and settings
    input  wire [2:0]  link_state,
    input  wire        u1_enable,
    input  wire        u2_enable,
    input  wire        link_idle,
    input  wire        traffic_idle,
    input  wire        alive_pending,

    // link commands
    input  wire        lc_received_valid,
    input  wire [10:0] lc_received_command,
    output wire        pm_send_valid,
    output wire [10:0] pm_send_command,
    input  wire        pm_send_ready,
    output reg         link_active,

    // idle reports
    output wire        power_idle,
    output reg         link_quiet,
    input  wire        link_busy_seen,

    // entry exchange with the reference controller
    input  wire        entry_request,
    input  wire [1:0]  entry_target,
    output reg         entry_done,
    output reg         entry_accepted,
    output reg         entry_unanswered,
    output reg         partner_entry,
    output reg  [1:0]  partner_target,
    input  wire        partner_ack
);

    localparam IDLE   = 2'd0;
    localparam SEND   = 2'd1;
    localparam WAIT   = 2'd2;
    localparam REPORT = 2'd3;

    localparam STATE_U0 = 3'd1;

    localparam COMMAND_LGO_U = 3'd4;
    localparam COMMAND_LAU   = 3'd5;
    localparam COMMAND_LXU   = 3'd6;

    // Longest transit of an answer from the framer to the pins, core cycles
    localparam [5:0] ANSWER_TRANSIT = 6'd48;

    wire        clear;
    wire        entry_request_sync;
    wire        partner_ack_sync;
    wire        busy_seen_sync;
    wire        in_u0;
    wire        received_lgo;
    wire        received_lau;
    wire        received_lxu;
    wire [1:0]  received_target;
    wire        partner_busy;
    wire        partner_allowed;
    wire        own_start;
    wire        own_ready;
    wire        own_go;
    wire        own_sent;
    wire        answer_sent;
    wire        answer_leaving;
    wire        answer_timeout;
    wire        quiet_now;

    reg  [1:0]  own_state;
    reg  [1:0]  own_target;
    reg  [11:0] answer_timer;
    reg         answer_valid;
    reg         answer_accept;
    reg  [1:0]  answer_target;
    reg  [5:0]  answer_age;
    reg         quiet_missed;
    reg         packets_held;
    reg         packets_held_next;

    assign clear = reset | link_reset;

    // Synchronize the reference controller's levels
    sync_bit u_entry_request_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (entry_request),
        .data_out (entry_request_sync)
    );

    sync_bit u_partner_ack_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (partner_ack),
        .data_out (partner_ack_sync)
    );

    sync_bit u_busy_seen_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (link_busy_seen),
        .data_out (busy_seen_sync)
    );

    // Decode received power commands
    assign received_lgo = lc_received_valid & (lc_received_command[10:8] == COMMAND_LGO_U);
    assign received_lau = lc_received_valid & (lc_received_command[10:8] == COMMAND_LAU);
    assign received_lxu = lc_received_valid & (lc_received_command[10:8] == COMMAND_LXU);
    assign received_target = lc_received_command[1:0];

    assign in_u0 = link_state == STATE_U0;

    // Accept a partner's U1 or U2 request only when enabled and idle
    assign partner_busy = answer_valid | answer_leaving | partner_entry | partner_ack_sync;
    assign partner_allowed = (own_state == IDLE) & link_active & link_idle & ~alive_pending &
                             (((received_target == 2'd1) & u1_enable) | ((received_target == 2'd2) & u2_enable));

    // Share the command channel, answers first
    assign pm_send_valid = answer_valid | (own_state == SEND);
    assign pm_send_command = answer_valid ? {answer_accept ? COMMAND_LAU : COMMAND_LXU, 8'd0} :
                                            {COMMAND_LGO_U, 6'd0, own_target};
    assign answer_sent = answer_valid & pm_send_ready;
    assign own_sent = ~answer_valid & (own_state == SEND) & pm_send_ready;

    always @(posedge clock) begin
        if (clear) begin
            answer_valid <= 1'b0;
            answer_accept <= 1'b0;
            answer_target <= 2'd0;
        end else if (received_lgo & ~partner_busy) begin
            answer_valid <= 1'b1;
            answer_accept <= partner_allowed;
            answer_target <= received_target;
        end else if (answer_sent) begin
            answer_valid <= 1'b0;
        end
    end

    // Count an answer as unsent until it has left the transmit pins. In U0
    // the FIFO is full, so at most ten pair reads, a SKP block, an empty
    // slot and one edge's phase follow the framer's take: 15 pipe_tx_clk
    // cycles, 48 ns.
    always @(posedge clock) begin
        if (clear) begin
            answer_age <= 6'd0;
        end else if (answer_sent) begin
            answer_age <= 6'd1;
        end else if (answer_age == ANSWER_TRANSIT) begin
            answer_age <= 6'd0;
        end else if (answer_leaving) begin
            answer_age <= answer_age + 6'd1;
        end
    end

    assign answer_leaving = answer_age != 6'd0;

    // Report an accepted partner entry
    always @(posedge clock) begin
        if (clear) begin
            partner_entry <= 1'b0;
            partner_target <= 2'd0;
        end else if (answer_sent & answer_accept) begin
            partner_entry <= 1'b1;
            partner_target <= answer_target;
        end else if (partner_ack_sync) begin
            partner_entry <= 1'b0;
        end
    end

    // Run the controller's own entry requests. Start one only on a link that
    // has stayed quiet since the controller decided, as it decides on
    // link_quiet as its synchronizer saw it. An LUP in flight goes first: it
    // leaves the link quiet, but must not stay in the send register through U1.
    assign own_start = (own_state == IDLE) & entry_request_sync & ~entry_done & ~received_lgo & ~answer_valid;
    assign own_ready = link_active & link_quiet & ~quiet_missed & traffic_idle;
    assign own_go = own_start & own_ready & link_idle & ~alive_pending;
    assign answer_timeout = &answer_timer;

    always @(posedge clock) begin
        if (clear) begin
            own_state <= IDLE;
            own_target <= 2'd1;
            entry_done <= 1'b0;
            entry_accepted <= 1'b0;
            entry_unanswered <= 1'b0;
            answer_timer <= 12'd0;
        end else begin
            case (own_state)
                IDLE: begin
                    if (own_go) begin
                        own_state <= SEND;
                        own_target <= entry_target;
                    end else if (own_start & ~own_ready) begin
                        own_state <= REPORT;
                        entry_done <= 1'b1;
                        entry_accepted <= 1'b0;
                        entry_unanswered <= 1'b0;
                    end
                end
                SEND: begin
                    answer_timer <= 12'd0;
                    if (~in_u0) begin
                        own_state <= REPORT;
                        entry_done <= 1'b1;
                        entry_accepted <= 1'b0;
                        entry_unanswered <= 1'b0;
                    end else if (own_sent) begin
                        own_state <= WAIT;
                    end
                end
                WAIT: begin
                    answer_timer <= answer_timer + 12'd1;
                    if (~in_u0 | received_lxu) begin
                        own_state <= REPORT;
                        entry_done <= 1'b1;
                        entry_accepted <= 1'b0;
                        entry_unanswered <= 1'b0;
                    end else if (received_lau) begin
                        own_state <= REPORT;
                        entry_done <= 1'b1;
                        entry_accepted <= 1'b1;
                        entry_unanswered <= 1'b0;
                    end else if (answer_timeout) begin
                        own_state <= REPORT;
                        entry_done <= 1'b1;
                        entry_accepted <= 1'b0;
                        entry_unanswered <= 1'b1;
                    end
                end
                default: begin
                    if (~entry_request_sync) begin
                        own_state <= IDLE;
                        entry_done <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Stop packets from an entry decision until the state leaves U0
    always @* begin
        if (clear | ~in_u0) begin
            packets_held_next = 1'b0;
        end else if ((own_state == IDLE) & own_go) begin
            packets_held_next = 1'b1;
        end else if (received_lgo & ~partner_busy & partner_allowed) begin
            packets_held_next = 1'b1;
        end else if ((own_state == WAIT) & received_lxu) begin
            packets_held_next = 1'b0;
        end else begin
            packets_held_next = packets_held;
        end
    end

    // Register link_active, which the framers and tracker use deep in their
    // own cycle. It lags a change of state or link reset by one cycle.
    always @(posedge clock) begin
        packets_held <= packets_held_next;
        link_active <= in_u0 & ~clear & ~packets_held_next;
    end

    // Report idle to the clock stop and the inactivity timers
    assign power_idle = (own_state == IDLE) & ~entry_request_sync & ~answer_valid & ~partner_entry & ~partner_ack_sync;

    // Hold each not-quiet interval until the reference controller has seen
    // it, however short. Activity that comes before the controller has seen
    // the last quiet edge waits in quiet_missed, as the handshake is four-phase.
    assign quiet_now = traffic_idle & link_active & (own_state == IDLE) & ~answer_valid;

    always @(posedge clock) begin
        if (reset) begin
            link_quiet <= 1'b0;
            quiet_missed <= 1'b0;
        end else if (~link_quiet) begin
            link_quiet <= quiet_now & busy_seen_sync;
        end else if (~busy_seen_sync) begin
            link_quiet <= quiet_now & ~quiet_missed;
            quiet_missed <= 1'b0;
        end else begin
            quiet_missed <= quiet_missed | ~quiet_now;
        end
    end

endmodule
