// Reference clock link power controller

module ref_controller (
    input  wire        clock,
    input  wire        reset,

    // PHY sideband
    input  wire        sb_lfps_detect,
    input  wire        sb_phy_ready,
    output reg         sb_lfps_send,
    output reg  [1:0]  sb_power_down,

    // requests to the core domain
    output reg         clock_request,
    output reg         link_reset_request,
    output wire [2:0]  link_state,

    // levels from the core domain
    input  wire        core_link_reset,
    output reg         core_link_reset_ack,
    input  wire        link_in_reset,
    input  wire        link_quiet,
    output reg         link_busy_seen,
    input  wire        lanes_locked,
    input  wire        host_wake,
    input  wire        u1_enable,
    input  wire        u2_enable,

    // port commands
    input  wire        command_request,
    input  wire        command_resume,
    input  wire        command_suspend,
    output reg         command_ack,

    // timer limits
    input  wire        limits_request,
    input  wire [23:0] u1_inactivity_limit,
    input  wire [23:0] u2_inactivity_limit,
    input  wire [23:0] lfps_response_limit,
    input  wire [23:0] exit_limit,
    input  wire [23:0] lfps_burst_length,
    output reg         limits_ack,

    // entry exchange with the core
    output reg         entry_request,
    output reg  [1:0]  entry_target,
    input  wire        entry_done,
    input  wire        entry_accepted,
    input  wire        entry_unanswered,
    input  wire        partner_entry,
    input  wire [1:0]  partner_target,
    output reg         partner_ack
);

    localparam LINK_RESET = 3'd0;
    localparam U0         = 3'd1;
    localparam U1         = 3'd2;
    localparam U2         = 3'd3;
    localparam U3         = 3'd4;
    localparam EXIT       = 3'd5;
    localparam INACTIVE   = 3'd6;

    reg         lfps_detect_reg;
    reg         lfps_detect_last;
    wire        lfps_rise;
    reg         phy_ready_reg;

    wire        core_link_reset_sync;
    wire        link_in_reset_sync;
    wire        link_quiet_sync;
    wire        lanes_locked_sync;
    wire        host_wake_sync;
    wire        u1_enable_sync;
    wire        u2_enable_sync;
    wire        command_request_sync;
    wire        limits_request_sync;
    wire        entry_done_sync;
    wire        partner_entry_sync;

    reg  [23:0] u1_limit;
    reg  [23:0] u2_limit;
    reg  [23:0] response_limit;
    reg  [23:0] ux_exit_limit;
    reg  [23:0] burst_length;

    reg         command_taken;
    reg         resume_taken;
    reg         suspend_taken;
    wire        resume_event;
    wire        suspend_event;
    reg         resume_wanted;

    reg         entry_result_taken;
    reg         entry_accept_taken;
    reg         entry_unanswered_taken;
    reg         entry_done_seen;
    reg         entry_live;
    wire        entry_idle;
    wire        entry_settled;

    reg         partner_taken;
    reg  [1:0]  partner_target_taken;

    reg  [2:0]  state;
    reg  [2:0]  next_state;
    reg  [23:0] timer;
    reg  [23:0] next_timer;
    wire [23:0] timer_step;
    reg         partner_seen;
    reg         next_partner_seen;
    reg         suspend_wanted;

    wire        u1_due;
    wire        u2_due;
    wire        burst_done;
    wire        response_late;
    wire        exit_late;
    wire        exit_ready;
    wire        host_exit;
    wire        entry_start;
    reg  [1:0]  entry_choice;

    // Register the sideband inputs. PHY ready is sampled through reset, so
    // that a reference reset alone does not order a link reset.
    always @(posedge clock) begin
        if (reset) begin
            lfps_detect_reg <= 1'b0;
            lfps_detect_last <= 1'b0;
        end else begin
            lfps_detect_reg <= sb_lfps_detect;
            lfps_detect_last <= lfps_detect_reg;
        end
    end

    assign lfps_rise = lfps_detect_reg & ~lfps_detect_last;

    always @(posedge clock) begin
        phy_ready_reg <= sb_phy_ready;
    end

    // Synchronize the core levels, taking the link as in reset until known
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_core_link_reset_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (core_link_reset),
        .data_out (core_link_reset_sync)
    );

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_link_in_reset_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (link_in_reset),
        .data_out (link_in_reset_sync)
    );

    sync_bit u_link_quiet_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (link_quiet),
        .data_out (link_quiet_sync)
    );

    // Acknowledge each not-quiet interval, which the core holds until then
    always @(posedge clock) begin
        if (reset) begin
            link_busy_seen <= 1'b0;
        end else begin
            link_busy_seen <= ~link_quiet_sync;
        end
    end

    sync_bit u_lanes_locked_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (lanes_locked),
        .data_out (lanes_locked_sync)
    );

    sync_bit u_host_wake_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (host_wake),
        .data_out (host_wake_sync)
    );

    sync_bit u_u1_enable_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (u1_enable),
        .data_out (u1_enable_sync)
    );

    sync_bit u_u2_enable_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (u2_enable),
        .data_out (u2_enable_sync)
    );

    sync_bit u_command_request_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (command_request),
        .data_out (command_request_sync)
    );

    sync_bit u_limits_request_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (limits_request),
        .data_out (limits_request_sync)
    );

    sync_bit u_entry_done_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (entry_done),
        .data_out (entry_done_sync)
    );

    sync_bit u_partner_entry_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (partner_entry),
        .data_out (partner_entry_sync)
    );

    // Acknowledge a link reset ordered by the core
    always @(posedge clock) begin
        if (reset) begin
            core_link_reset_ack <= 1'b0;
        end else begin
            core_link_reset_ack <= core_link_reset_sync;
        end
    end

    // Copy the timer limits while the core holds them
    always @(posedge clock) begin
        if (reset) begin
            limits_ack <= 1'b0;
        end else begin
            limits_ack <= limits_request_sync;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            u1_limit <= 24'd240;
            u2_limit <= 24'd24000;
            response_limit <= 24'd48000;
            ux_exit_limit <= 24'd144000;
            burst_length <= 24'd1920;
        end else if (limits_request_sync & ~limits_ack) begin
            u1_limit <= u1_inactivity_limit;
            u2_limit <= u2_inactivity_limit;
            response_limit <= lfps_response_limit;
            ux_exit_limit <= exit_limit;
            burst_length <= lfps_burst_length;
        end
    end

    // Take port commands
    always @(posedge clock) begin
        if (reset) begin
            command_ack <= 1'b0;
            command_taken <= 1'b0;
        end else begin
            command_ack <= command_request_sync;
            command_taken <= command_request_sync & ~command_ack;
        end
    end

    always @(posedge clock) begin
        if (command_request_sync & ~command_ack) begin
            resume_taken <= command_resume;
            suspend_taken <= command_suspend;
        end
    end

    assign resume_event = command_taken & resume_taken;
    assign suspend_event = command_taken & suspend_taken & ~resume_taken;

    // Take entry results and partner entries
    always @(posedge clock) begin
        if (reset) begin
            entry_done_seen <= 1'b0;
            entry_result_taken <= 1'b0;
            partner_ack <= 1'b0;
            partner_taken <= 1'b0;
        end else begin
            entry_done_seen <= entry_done_sync;
            entry_result_taken <= entry_done_sync & ~entry_done_seen;
            partner_ack <= partner_entry_sync;
            partner_taken <= partner_entry_sync & ~partner_ack;
        end
    end

    always @(posedge clock) begin
        if (entry_done_sync & ~entry_done_seen) begin
            entry_accept_taken <= entry_accepted;
            entry_unanswered_taken <= entry_unanswered;
        end
    end

    always @(posedge clock) begin
        if (partner_entry_sync & ~partner_ack) begin
            partner_target_taken <= partner_target;
        end
    end

    // Compare the timer with the limits
    assign timer_step = (&timer) ? timer : timer + 24'd1;
    assign u1_due = u1_enable_sync & (timer >= u1_limit);
    assign u2_due = u2_enable_sync & (timer >= u2_limit);
    assign burst_done = timer >= burst_length;
    assign response_late = ~partner_seen & (timer >= response_limit);
    assign exit_late = timer >= ux_exit_limit;
    assign exit_ready = phy_ready_reg & lanes_locked_sync & partner_seen & burst_done;
    assign host_exit = host_wake_sync | resume_event | resume_wanted;

    // Choose the next link state
    always @* begin
        next_state = state;
        next_timer = 24'd0;
        next_partner_seen = partner_seen;
        if (core_link_reset_sync) begin
            next_state = LINK_RESET;
        end else begin
            case (state)
                LINK_RESET: begin
                    if (phy_ready_reg & ~link_in_reset_sync) begin
                        next_state = U0;
                    end
                end
                U0: begin
                    if (lfps_rise) begin
                        next_state = EXIT;
                        next_partner_seen = 1'b1;
                    end else if (entry_result_taken & entry_live & entry_accept_taken) begin
                        next_state = {1'b0, entry_target} + 3'd1;
                    end else if (entry_result_taken & entry_live & entry_unanswered_taken) begin
                        next_state = EXIT;
                        next_partner_seen = 1'b0;
                    end else if (partner_taken & (partner_target_taken == 2'd1)) begin
                        next_state = U1;
                    end else if (partner_taken & (partner_target_taken == 2'd2)) begin
                        next_state = U2;
                    end else if (link_quiet_sync & entry_idle) begin
                        next_timer = timer_step;
                    end
                end
                U1: begin
                    if (lfps_detect_reg) begin
                        next_state = EXIT;
                        next_partner_seen = 1'b1;
                    end else if (host_exit | suspend_wanted) begin
                        next_state = EXIT;
                        next_partner_seen = 1'b0;
                    end else if (u2_due) begin
                        next_state = U2;
                    end else begin
                        next_timer = timer_step;
                    end
                end
                U2: begin
                    if (lfps_detect_reg) begin
                        next_state = EXIT;
                        next_partner_seen = 1'b1;
                    end else if (host_exit | suspend_wanted) begin
                        next_state = EXIT;
                        next_partner_seen = 1'b0;
                    end
                end
                U3: begin
                    if (lfps_detect_reg) begin
                        next_state = EXIT;
                        next_partner_seen = 1'b1;
                    end else if (host_exit) begin
                        next_state = EXIT;
                        next_partner_seen = 1'b0;
                    end
                end
                EXIT: begin
                    if (exit_ready) begin
                        next_state = U0;
                    end else if (response_late | exit_late) begin
                        next_state = INACTIVE;
                    end else begin
                        next_timer = timer_step;
                        next_partner_seen = partner_seen | lfps_detect_reg;
                    end
                end
                default: begin
                    next_state = INACTIVE;
                end
            endcase
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            state <= LINK_RESET;
            timer <= 24'd0;
            partner_seen <= 1'b0;
        end else begin
            state <= next_state;
            timer <= next_timer;
            partner_seen <= next_partner_seen;
        end
    end

    assign link_state = state;

    // Keep a resume while an entry is under way, so that an accepted entry
    // leaves at once
    assign entry_settled = entry_idle & ~partner_entry_sync & ~partner_taken;

    always @(posedge clock) begin
        if (reset) begin
            resume_wanted <= 1'b0;
        end else if (resume_event) begin
            resume_wanted <= 1'b1;
        end else if (((state == U0) & entry_settled) | (state == EXIT) | (state == LINK_RESET) |
                     (state == INACTIVE)) begin
            resume_wanted <= 1'b0;
        end
    end

    // Remember a suspend until U3 is reached
    always @(posedge clock) begin
        if (reset) begin
            suspend_wanted <= 1'b0;
        end else if (resume_event | (state == LINK_RESET) | (state == INACTIVE) | (state == U3)) begin
            suspend_wanted <= 1'b0;
        end else if (suspend_event) begin
            suspend_wanted <= 1'b1;
        end
    end

    // Request U1, U2 or U3 entry from the core
    assign entry_idle = ~entry_request & ~entry_done_sync & ~entry_done_seen & ~entry_result_taken;

    always @* begin
        if (suspend_wanted) begin
            entry_choice = 2'd3;
        end else if (u1_enable_sync) begin
            entry_choice = 2'd1;
        end else begin
            entry_choice = 2'd2;
        end
    end

    assign entry_start = (state == U0) & (next_state == U0) & entry_idle & link_quiet_sync & ~resume_event &
                         (suspend_wanted | u1_due | (~u1_enable_sync & u2_due));

    // Act on a result only while the link has stayed in U0 since the request
    always @(posedge clock) begin
        if (reset) begin
            entry_live <= 1'b0;
        end else if (entry_start) begin
            entry_live <= 1'b1;
        end else if (entry_result_taken | (next_state != U0)) begin
            entry_live <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            entry_request <= 1'b0;
            entry_target <= 2'd1;
        end else if (entry_start) begin
            entry_request <= 1'b1;
            entry_target <= entry_choice;
        end else if (entry_done_sync) begin
            entry_request <= 1'b0;
        end
    end

    // Drive the sideband and the core requests. In reset, order the link
    // reset while the PHY is not ready, as state 0 does. The core ignores the
    // lanes' dropped-word flags only while this is high, and at power-up
    // those flags stay unknown until the PHY clocks first run.
    always @(posedge clock) begin
        if (reset) begin
            sb_lfps_send <= 1'b0;
            sb_power_down <= 2'd0;
            clock_request <= 1'b1;
            link_reset_request <= ~phy_ready_reg;
        end else begin
            sb_lfps_send <= (state == EXIT) & (next_state == EXIT) & ~burst_done;
            case (next_state)
                U1: sb_power_down <= 2'd1;
                U2: sb_power_down <= 2'd2;
                U3: sb_power_down <= 2'd3;
                INACTIVE: sb_power_down <= 2'd3;
                default: sb_power_down <= 2'd0;
            endcase
            clock_request <= (next_state != U1) & (next_state != U2) & (next_state != U3) & (next_state != INACTIVE);
            link_reset_request <= (next_state == INACTIVE) | ((next_state == LINK_RESET) & ~phy_ready_reg);
        end
    end

endmodule
