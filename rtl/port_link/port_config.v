// Port registers and status

module port_config (
    input  wire        clock,
    input  wire        free_clock,
    input  wire        reset,

    // write channel
    input  wire        config_valid,
    input  wire [3:0]  config_address,
    input  wire [23:0] config_data,
    output reg         config_ack,

    // port control
    output reg         control_link_reset,
    output reg         u1_enable,
    output reg         u2_enable,
    output reg         command_request,
    output reg         command_resume,
    output reg         command_suspend,
    input  wire        command_ack,

    // timer limits for the reference controller
    output reg         limits_request,
    output reg  [23:0] u1_inactivity_limit,
    output reg  [23:0] u2_inactivity_limit,
    output reg  [23:0] lfps_response_limit,
    output reg  [23:0] exit_limit,
    output reg  [23:0] lfps_burst_length,
    input  wire        limits_ack,
    output wire        config_idle,

    // status
    input  wire [2:0]  ref_link_state,
    input  wire        rx0_dropped,
    input  wire        rx1_dropped,
    input  wire        link_reset_core,
    input  wire        phy_reset_ordered,
    output reg  [2:0]  status_link_state,
    output reg         status_dropped
);

    localparam ADDRESS_CONTROL  = 0;
    localparam ADDRESS_U1_LIMIT = 1;
    localparam ADDRESS_U2_LIMIT = 2;
    localparam ADDRESS_RESPONSE = 3;
    localparam ADDRESS_EXIT     = 4;
    localparam ADDRESS_BURST    = 5;

    wire        command_ack_sync;
    wire        limits_ack_sync;
    wire        command_write;
    wire        limits_write;
    wire        write_blocked;
    wire        write_start;
    reg         write_taken;
    reg  [5:0]  address_select;
    reg         command_select;
    wire [5:0]  write_select;
    wire        command_taken;
    wire        limits_taken;
    wire [2:0]  state_sync;
    reg  [2:0]  state_previous;
    wire        rx0_dropped_sync;
    wire        rx1_dropped_sync;
    wire        dropped_sync;
    reg         dropped_reported;
    reg         limits_dirty;
    reg         limits_reset;

    // Synchronize the controller's acknowledges
    sync_bit u_command_ack_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (command_ack),
        .data_out (command_ack_sync)
    );

    sync_bit u_limits_ack_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (limits_ack),
        .data_out (limits_ack_sync)
    );

    // Hold a write while its crossing is busy. Limits are written only
    // while the controller acknowledges, so the request rises after the data.
    assign command_write = (config_address == ADDRESS_CONTROL) & (config_data[3] | config_data[4]);
    assign limits_write = (config_address >= ADDRESS_U1_LIMIT) & (config_address <= ADDRESS_BURST);
    assign write_blocked = (command_write & (command_request | command_ack_sync)) |
                           (limits_write & ~limits_ack_sync);
    assign write_start = config_valid & ~write_taken & ~config_ack & ~write_blocked;

    // Decode the register now and write it one cycle later from the held data
    always @(posedge clock) begin
        if (reset) begin
            write_taken <= 1'b0;
            config_ack <= 1'b0;
        end else begin
            write_taken <= write_start;
            config_ack <= write_taken;
        end
    end

    always @(posedge clock) begin
        address_select <= (6'd1 << config_address[2:0]) & {6{config_address[3] == 1'b0}};
        command_select <= command_write;
    end

    assign write_select = {6{write_taken}} & address_select;
    assign command_taken = write_taken & command_select;

    // Write the port control register
    always @(posedge clock) begin
        if (reset) begin
            control_link_reset <= 1'b0;
            u1_enable <= 1'b0;
            u2_enable <= 1'b0;
        end else if (write_select[ADDRESS_CONTROL]) begin
            control_link_reset <= config_data[0];
            u1_enable <= config_data[1];
            u2_enable <= config_data[2];
        end
    end

    // Pass resume and suspend to the controller
    always @(posedge clock) begin
        if (reset) begin
            command_request <= 1'b0;
            command_resume <= 1'b0;
            command_suspend <= 1'b0;
        end else if (command_taken) begin
            command_request <= 1'b1;
            command_resume <= config_data[3];
            command_suspend <= config_data[4];
        end else if (command_ack_sync) begin
            command_request <= 1'b0;
        end
    end

    // Give the limits a reset register of their own, off the reset tree's
    // critical fan-out. No write can be taken in the cycle it adds.
    always @(posedge free_clock) begin
        limits_reset <= reset;
    end

    // Write the timer limits
    always @(posedge clock) begin
        if (limits_reset) begin
            u1_inactivity_limit <= 24'd240;
            u2_inactivity_limit <= 24'd24000;
            lfps_response_limit <= 24'd48000;
            exit_limit <= 24'd144000;
            lfps_burst_length <= 24'd1920;
        end else begin
            if (write_select[ADDRESS_U1_LIMIT]) begin
                u1_inactivity_limit <= config_data;
            end
            if (write_select[ADDRESS_U2_LIMIT]) begin
                u2_inactivity_limit <= config_data;
            end
            if (write_select[ADDRESS_RESPONSE]) begin
                lfps_response_limit <= config_data;
            end
            if (write_select[ADDRESS_EXIT]) begin
                exit_limit <= config_data;
            end
            if (write_select[ADDRESS_BURST]) begin
                lfps_burst_length <= config_data;
            end
        end
    end

    // Offer the limits to the controller again after every copy, so that a
    // reference reset alone gets them back within a few reference cycles.
    always @(posedge clock) begin
        if (reset) begin
            limits_request <= 1'b0;
        end else begin
            limits_request <= ~limits_ack_sync;
        end
    end

    // Keep the clock running until a written limit has been copied
    assign limits_taken = |write_select[ADDRESS_BURST:ADDRESS_U1_LIMIT];

    always @(posedge clock) begin
        if (reset) begin
            limits_dirty <= 1'b0;
        end else if (limits_taken) begin
            limits_dirty <= 1'b1;
        end else if (limits_request & limits_ack_sync) begin
            limits_dirty <= 1'b0;
        end
    end

    assign config_idle = ~limits_dirty & ~command_request & ~command_ack_sync;

    // Synchronize the link state on the ungated clock
    sync_bit u_state0_sync (
        .clock    (free_clock),
        .reset    (reset),
        .data_in  (ref_link_state[0]),
        .data_out (state_sync[0])
    );

    sync_bit u_state1_sync (
        .clock    (free_clock),
        .reset    (reset),
        .data_in  (ref_link_state[1]),
        .data_out (state_sync[1])
    );

    sync_bit u_state2_sync (
        .clock    (free_clock),
        .reset    (reset),
        .data_in  (ref_link_state[2]),
        .data_out (state_sync[2])
    );

    // Take a state only once it has held for two cycles. The bits of one
    // change can resolve a cycle apart, and the mixed value lasts one cycle.
    always @(posedge free_clock) begin
        if (reset) begin
            state_previous <= 3'd0;
            status_link_state <= 3'd0;
        end else begin
            state_previous <= state_sync;
            if (state_sync == state_previous) begin
                status_link_state <= state_sync;
            end
        end
    end

    // Report words dropped in link reset, once a reset
    sync_bit u_rx0_dropped_sync (
        .clock    (free_clock),
        .reset    (reset),
        .data_in  (rx0_dropped),
        .data_out (rx0_dropped_sync)
    );

    sync_bit u_rx1_dropped_sync (
        .clock    (free_clock),
        .reset    (reset),
        .data_in  (rx1_dropped),
        .data_out (rx1_dropped_sync)
    );

    assign dropped_sync = rx0_dropped_sync | rx1_dropped_sync;

    // Ignore the flags while the controller orders the reset, because the
    // PHY clocks may not have run yet and the flags may hold any value.
    always @(posedge free_clock) begin
        if (reset | ~link_reset_core) begin
            dropped_reported <= 1'b0;
        end else if (dropped_sync & ~phy_reset_ordered) begin
            dropped_reported <= 1'b1;
        end
    end

    always @(posedge free_clock) begin
        if (reset) begin
            status_dropped <= 1'b0;
        end else begin
            status_dropped <= dropped_sync & ~dropped_reported & ~phy_reset_ordered;
        end
    end

endmodule
