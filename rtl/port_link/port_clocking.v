// Port clocks and resets

module port_clocking (
    // clock and reset pins
    input  wire core_clk,
    input  wire pipe_rx0_clk,
    input  wire pipe_rx1_clk,
    input  wire pipe_tx_clk,
    input  wire ref_clk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire scan_en,
    input  wire core_rst_n,
    input  wire ref_rst_n,

    // clocks
    output wire core_clock,
    output wire core_free_clock,
    output wire rx0_clock,
    output wire rx1_clock,
    output wire tx_clock,
    output wire ref_clock,

    // resets
    output wire core_reset,
    output reg  link_reset_core,
    output wire rx0_reset,
    output wire rx1_reset,
    output wire tx_reset,
    output wire ref_reset,

    // link reset sources
    input  wire control_link_reset,
    input  wire ref_link_reset,
    output wire ref_link_reset_sync,
    output reg  core_link_reset,
    input  wire core_link_reset_ack,

    // clock stop
    input  wire clock_request,
    input  wire partition_idle,
    input  wire config_valid,
    input  wire wake_request,
    input  wire wake_engine_quiet,
    input  wire link_active,
    input  wire link_idle,
    input  wire work_offered,
    input  wire credit_return,
    output reg  wake_stop_request,
    output reg  wake_clock_on,
    output reg  host_wake,

    // words dropped in link reset
    input  wire pipe_rx0_valid,
    input  wire pipe_rx1_valid,
    output reg  rx0_dropped,
    output reg  rx1_dropped
);

    wire core_reset_raw;
    reg  core_reset_extend;
    wire request_sync;
    wire link_reset_pending;
    wire stop_wanted;
    wire stop_allowed;
    reg  link_reset_applied;
    wire core_link_reset_ack_sync;
    wire link_reset_wanted;
    reg  phy_reset_request;
    reg  rx0_reset_taken;
    reg  rx1_reset_taken;
    reg  tx_reset_taken;
    wire rx0_acknowledge;
    wire rx1_acknowledge;
    wire tx_acknowledge;
    wire all_acknowledged;
    wire any_acknowledged;
    reg  credit_owed;
    wire link_work;

    // Select scan_clk in test mode
    clock_mux u_core_mux (
        .clock_in   (core_clk),
        .scan_clock (scan_clk),
        .test_mode  (test_mode),
        .clock_out  (core_free_clock)
    );

    clock_mux u_rx0_mux (
        .clock_in   (pipe_rx0_clk),
        .scan_clock (scan_clk),
        .test_mode  (test_mode),
        .clock_out  (rx0_clock)
    );

    clock_mux u_rx1_mux (
        .clock_in   (pipe_rx1_clk),
        .scan_clock (scan_clk),
        .test_mode  (test_mode),
        .clock_out  (rx1_clock)
    );

    clock_mux u_tx_mux (
        .clock_in   (pipe_tx_clk),
        .scan_clock (scan_clk),
        .test_mode  (test_mode),
        .clock_out  (tx_clock)
    );

    clock_mux u_ref_mux (
        .clock_in   (ref_clk),
        .scan_clock (scan_clk),
        .test_mode  (test_mode),
        .clock_out  (ref_clock)
    );

    // Synchronize the pin resets
    reset_sync u_core_reset_sync (
        .clock      (core_free_clock),
        .reset_n_in (core_rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset_raw)
    );

    reset_sync u_ref_reset_sync (
        .clock      (ref_clock),
        .reset_n_in (ref_rst_n),
        .test_mode  (test_mode),
        .reset_out  (ref_reset)
    );

    // Hold core reset one edge longer than the synchronizer does. A pulse
    // that meets the gate closed opens it only after one edge, and the gated
    // registers must still see reset on the next one.
    always @(posedge core_free_clock) begin
        core_reset_extend <= core_reset_raw;
    end

    assign core_reset = core_reset_raw | (core_reset_extend & ~test_mode);

    // Synchronize the reference controller's clock request
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clock    (core_free_clock),
        .reset    (core_reset),
        .data_in  (clock_request),
        .data_out (request_sync)
    );

    // Note link reset changes the gated registers have not yet seen
    always @(posedge core_clock) begin
        link_reset_applied <= link_reset_core;
    end

    assign link_reset_pending = link_reset_applied ^ link_reset_core;

    // Ask the port engine to stop
    assign stop_wanted = ~request_sync & partition_idle & ~link_reset_pending & ~wake_request;

    always @(posedge core_free_clock) begin
        wake_stop_request <= stop_wanted & ~core_reset;
    end

    // Make the gate enable on the ungated clock
    assign stop_allowed = wake_stop_request & wake_engine_quiet & stop_wanted & ~config_valid;

    // Register the enable. It is the only stage between the asynchronous
    // reset assertion and the gate's latch, which has a full period to settle.
    always @(posedge core_free_clock) begin
        wake_clock_on <= core_reset | ~stop_allowed;
    end

    // Gate the core clock. The test enable is scan_en, so shift runs every
    // gated register while capture exercises the enable logic.
    clock_gate u_core_gate (
        .clock_in    (core_free_clock),
        .enable      (wake_clock_on),
        .test_enable (scan_en),
        .clock_out   (core_clock)
    );

    // Note a freed buffer until the tracker reports idle, which it does only
    // once no LCRD is owed
    always @(posedge core_clock) begin
        if (core_reset | link_reset_core) begin
            credit_owed <= 1'b0;
        end else begin
            credit_owed <= credit_return | (credit_owed & ~link_idle);
        end
    end

    assign link_work = (work_offered | credit_owed) & ~link_reset_core;

    // Hold the engine's wake request, and any work that the partition holds
    // while packets are stopped, for the reference controller until the link
    // is active again. The engine may drop its request within a few core
    // cycles, far sooner than ref_clk can sample it, and it raises none for
    // work handed over while the clock runs.
    always @(posedge core_free_clock) begin
        if (core_reset) begin
            host_wake <= 1'b0;
        end else begin
            host_wake <= wake_request | ((link_work | host_wake) & ~link_active);
        end
    end

    // Collect the link reset requests
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_ref_link_reset_sync (
        .clock    (core_free_clock),
        .reset    (core_reset),
        .data_in  (ref_link_reset),
        .data_out (ref_link_reset_sync)
    );

    // Hold a core-ordered link reset until the reference controller has
    // seen it, since a core reset pulse can be shorter than a ref_clk cycle.
    sync_bit u_core_link_reset_ack_sync (
        .clock    (core_free_clock),
        .reset    (core_reset),
        .data_in  (core_link_reset_ack),
        .data_out (core_link_reset_ack_sync)
    );

    always @(posedge core_free_clock) begin
        core_link_reset <= core_reset | control_link_reset | (core_link_reset & ~core_link_reset_ack_sync);
    end

    assign link_reset_wanted = core_reset | core_link_reset | ref_link_reset_sync;

    // Hand the link reset to the PHY clocks, four phases
    assign all_acknowledged = rx0_acknowledge & rx1_acknowledge & tx_acknowledge;
    assign any_acknowledged = rx0_acknowledge | rx1_acknowledge | tx_acknowledge;

    always @(posedge core_free_clock) begin
        if (core_reset) begin
            phy_reset_request <= 1'b1;
        end else if (phy_reset_request & all_acknowledged & ~link_reset_wanted) begin
            phy_reset_request <= 1'b0;
        end else if (~phy_reset_request & ~any_acknowledged & link_reset_wanted) begin
            phy_reset_request <= 1'b1;
        end
    end

    always @(posedge core_free_clock) begin
        link_reset_core <= link_reset_wanted | phy_reset_request | any_acknowledged;
    end

    // Take the link reset on each PHY clock
    sync_bit u_rx0_reset_sync (
        .clock    (rx0_clock),
        .reset    (1'b0),
        .data_in  (phy_reset_request),
        .data_out (rx0_reset)
    );

    sync_bit u_rx1_reset_sync (
        .clock    (rx1_clock),
        .reset    (1'b0),
        .data_in  (phy_reset_request),
        .data_out (rx1_reset)
    );

    sync_bit u_tx_reset_sync (
        .clock    (tx_clock),
        .reset    (1'b0),
        .data_in  (phy_reset_request),
        .data_out (tx_reset)
    );

    // Acknowledge only after an edge that applied the reset
    always @(posedge rx0_clock) begin
        rx0_reset_taken <= rx0_reset;
    end

    always @(posedge rx1_clock) begin
        rx1_reset_taken <= rx1_reset;
    end

    always @(posedge tx_clock) begin
        tx_reset_taken <= tx_reset;
    end

    sync_bit u_rx0_acknowledge_sync (
        .clock    (core_free_clock),
        .reset    (core_reset),
        .data_in  (rx0_reset_taken),
        .data_out (rx0_acknowledge)
    );

    sync_bit u_rx1_acknowledge_sync (
        .clock    (core_free_clock),
        .reset    (core_reset),
        .data_in  (rx1_reset_taken),
        .data_out (rx1_acknowledge)
    );

    sync_bit u_tx_acknowledge_sync (
        .clock    (core_free_clock),
        .reset    (core_reset),
        .data_in  (tx_reset_taken),
        .data_out (tx_acknowledge)
    );

    // Flag received words that arrive during link reset. A flag lasts one
    // lane cycle, which the three times faster core clock always samples.
    always @(posedge rx0_clock) begin
        rx0_dropped <= rx0_reset & pipe_rx0_valid;
    end

    always @(posedge rx1_clock) begin
        rx1_dropped <= rx1_reset & pipe_rx1_valid;
    end

endmodule
