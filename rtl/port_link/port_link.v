// Port link partition

module port_link #(
    parameter ELASTIC_DEPTH = 16
) (
    // clocks
    input  wire         core_clk,
    input  wire         pipe_rx0_clk,
    input  wire         pipe_rx1_clk,
    input  wire         pipe_tx_clk,
    input  wire         ref_clk,
    input  wire         scan_clk,

    // resets
    input  wire         core_rst_n,
    input  wire         ref_rst_n,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    // PIPE receive, lane 0
    input  wire [31:0]  pipe_rx0_data,
    input  wire [3:0]   pipe_rx0_header,
    input  wire         pipe_rx0_valid,

    // PIPE receive, lane 1
    input  wire [31:0]  pipe_rx1_data,
    input  wire [3:0]   pipe_rx1_header,
    input  wire         pipe_rx1_valid,

    // PIPE transmit, lane 0
    output wire [31:0]  pipe_tx0_data,
    output wire [3:0]   pipe_tx0_header,
    output wire         pipe_tx0_valid,

    // PIPE transmit, lane 1
    output wire [31:0]  pipe_tx1_data,
    output wire [3:0]   pipe_tx1_header,
    output wire         pipe_tx1_valid,

    // reference sideband
    input  wire         sb_lfps_detect,
    input  wire         sb_phy_ready,
    output wire         sb_lfps_send,
    output wire [1:0]   sb_power_down,

    // received words to the port engine
    output wire         rx_word_valid,
    output wire [31:0]  rx_word_data,
    output wire [1:0]   rx_word_kind,
    output wire [1:0]   rx_word_bytes,
    output wire         rx_word_error,

    // transmit words from the port engine
    input  wire         tx_word_valid,
    input  wire [31:0]  tx_word_data,
    input  wire [1:0]   tx_word_kind,
    input  wire [1:0]   tx_word_bytes,
    output wire         tx_word_ready,

    // retry entries at the header store
    output wire         retry_write_valid,
    output wire [1:0]   retry_write_entry,
    output wire [1:0]   retry_write_word,
    output wire [31:0]  retry_write_data,
    output wire         retry_read_valid,
    output wire [1:0]   retry_read_entry,
    input  wire         retry_return_valid,
    input  wire [127:0] retry_return_data,

    // receive credits freed at the top
    input  wire         credit_return_valid,
    input  wire         credit_return_class,

    // port configuration
    input  wire         config_valid,
    input  wire [3:0]   config_address,
    input  wire [23:0]  config_data,
    output wire         config_ack,

    // port status
    output wire [2:0]   status_link_state,
    output wire         status_in_reset,
    output wire [3:0]   status_event,

    // clock stop handshake with the port engine
    input  wire         wake_request,
    input  wire         wake_engine_quiet,
    output wire         wake_stop_request,
    output wire         wake_clock_on
);

    // clocks and resets
    wire         core_clock;
    wire         core_free_clock;
    wire         rx0_clock;
    wire         rx1_clock;
    wire         tx_clock;
    wire         ref_clock;
    wire         core_reset;
    wire         link_reset_core;
    wire         rx0_reset;
    wire         rx1_reset;
    wire         tx_reset;
    wire         ref_reset;
    wire         core_link_reset;
    wire         ref_link_reset_sync;
    wire         core_link_reset_ack;
    wire         host_wake;
    wire         work_offered;
    wire         rx0_dropped;
    wire         rx1_dropped;
    wire         partition_idle;
    wire         config_pending;

    // port registers
    wire         control_link_reset;
    wire         u1_enable;
    wire         u2_enable;
    wire         command_request;
    wire         command_resume;
    wire         command_suspend;
    wire         command_ack;
    wire         limits_request;
    wire [23:0]  u1_inactivity_limit;
    wire [23:0]  u2_inactivity_limit;
    wire [23:0]  lfps_response_limit;
    wire [23:0]  exit_limit;
    wire [23:0]  lfps_burst_length;
    wire         limits_ack;
    wire         status_dropped;
    wire         config_idle;

    // reference controller
    wire         clock_request;
    wire         ref_link_reset;
    wire [2:0]   ref_link_state;
    wire         entry_request;
    wire [1:0]   entry_target;
    wire         entry_done;
    wire         entry_accepted;
    wire         entry_unanswered;
    wire         partner_entry;
    wire [1:0]   partner_target;
    wire         partner_ack;

    // power management
    wire         power_idle;
    wire         link_quiet;
    wire         link_busy_seen;
    wire         link_active;
    wire         pm_send_valid;
    wire [10:0]  pm_send_command;
    wire         pm_send_ready;

    // framers and tracker
    wire         lc_received_valid;
    wire [10:0]  lc_received_command;
    wire         link_idle;
    wire         traffic_idle;
    wire         alive_pending;
    wire [2:0]   framer_events;
    wire         rx_idle;
    wire         tx_idle;
    wire         rx_traffic_idle;
    wire         tx_traffic_idle;
    wire         lc_send_valid;
    wire [10:0]  lc_send_command;
    wire         lc_send_ready;
    wire [1:0]   header_allowed;
    wire         header_waiting;
    wire         header_waiting_class;
    wire         header_pending;
    wire [2:0]   header_sequence;
    wire         header_taken;
    wire         header_taken_class;
    wire         header_word_valid;
    wire [1:0]   header_word_entry;
    wire [1:0]   header_word_index;
    wire [31:0]  header_word_data;
    wire         replay_valid;
    wire [114:0] replay_data;
    wire         replay_sent;
    wire         tx_packet_start;
    wire [2:0]   header_expected_sequence;
    wire         header_accept;
    wire         header_event_valid;
    wire         header_event_good;
    wire         header_event_duplicate;
    wire [2:0]   header_event_sequence;

    // lanes and elastic buffers
    wire         lane0_locked;
    wire         lane1_locked;
    wire         lane0_write_valid;
    wire [31:0]  lane0_write_data;
    wire [1:0]   lane0_write_kind;
    wire         lane1_write_valid;
    wire [31:0]  lane1_write_data;
    wire [1:0]   lane1_write_kind;
    wire         lane0_read_valid;
    wire [31:0]  lane0_read_data;
    wire [1:0]   lane0_read_kind;
    wire         lane1_read_valid;
    wire [31:0]  lane1_read_data;
    wire [1:0]   lane1_read_kind;
    wire         lane0_hold;
    wire         lane1_hold;
    wire [4:0]   lane0_fill;
    wire [4:0]   lane1_fill;
    wire         elastic_read_enable;
    wire         skp_add;
    wire         skp_drop;
    wire [4:0]   restart_skip;
    wire         ordered_set_end;
    wire         lanes_bonded;
    wire         bond_valid;
    wire [63:0]  bond_data;
    wire         pair_valid;
    wire [63:0]  pair_data;
    wire         pair_take;
    wire         core_link_clear;

    // receive and transmit streams
    wire         rx_stream_valid;
    wire [31:0]  rx_stream_data;
    wire         rx_lanes_locked;
    wire         tx_stream_valid;
    wire [31:0]  tx_stream_data;
    wire         tx_stream_ready;

    // Clocks, resets and the clock stop
    port_clocking u_clocking (
        .core_clk            (core_clk),
        .pipe_rx0_clk        (pipe_rx0_clk),
        .pipe_rx1_clk        (pipe_rx1_clk),
        .pipe_tx_clk         (pipe_tx_clk),
        .ref_clk             (ref_clk),
        .scan_clk            (scan_clk),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .core_rst_n          (core_rst_n),
        .ref_rst_n           (ref_rst_n),
        .core_clock          (core_clock),
        .core_free_clock     (core_free_clock),
        .rx0_clock           (rx0_clock),
        .rx1_clock           (rx1_clock),
        .tx_clock            (tx_clock),
        .ref_clock           (ref_clock),
        .core_reset          (core_reset),
        .link_reset_core     (link_reset_core),
        .rx0_reset           (rx0_reset),
        .rx1_reset           (rx1_reset),
        .tx_reset            (tx_reset),
        .ref_reset           (ref_reset),
        .control_link_reset  (control_link_reset),
        .ref_link_reset      (ref_link_reset),
        .ref_link_reset_sync (ref_link_reset_sync),
        .core_link_reset     (core_link_reset),
        .core_link_reset_ack (core_link_reset_ack),
        .clock_request       (clock_request),
        .partition_idle      (partition_idle),
        .config_valid        (config_pending),
        .wake_request        (wake_request),
        .wake_engine_quiet   (wake_engine_quiet),
        .link_active         (link_active),
        .link_idle           (link_idle),
        .work_offered        (work_offered),
        .credit_return       (credit_return_valid),
        .wake_stop_request   (wake_stop_request),
        .wake_clock_on       (wake_clock_on),
        .host_wake           (host_wake),
        .pipe_rx0_valid      (pipe_rx0_valid),
        .pipe_rx1_valid      (pipe_rx1_valid),
        .rx0_dropped         (rx0_dropped),
        .rx1_dropped         (rx1_dropped)
    );

    // Count a port held in link reset as idle, since the tracker reports
    // busy throughout its reset and the inactive state holds the link reset.
    assign partition_idle = (link_idle | link_reset_core) & power_idle;

    // Count a word offered, or a header taken and not yet sent, as work that
    // wakes the link
    assign work_offered = tx_word_valid | header_pending;

    // Hold the gate open for a limit copy or command still crossing, as for
    // the write itself, but leave the stop request up. Dropping it would let
    // the engine leave quiet and hand over transmit data with no wake
    // request while the link stays in U1, U2 or U3.
    assign config_pending = config_valid | ~config_idle;

    // Reference controller
    ref_controller u_ref_controller (
        .clock              (ref_clock),
        .reset              (ref_reset),
        .sb_lfps_detect     (sb_lfps_detect),
        .sb_phy_ready       (sb_phy_ready),
        .sb_lfps_send       (sb_lfps_send),
        .sb_power_down      (sb_power_down),
        .clock_request      (clock_request),
        .link_reset_request (ref_link_reset),
        .link_state         (ref_link_state),
        .core_link_reset    (core_link_reset),
        .core_link_reset_ack(core_link_reset_ack),
        .link_in_reset      (link_reset_core),
        .link_quiet         (link_quiet),
        .link_busy_seen     (link_busy_seen),
        .lanes_locked       (rx_lanes_locked),
        .host_wake          (host_wake),
        .u1_enable          (u1_enable),
        .u2_enable          (u2_enable),
        .command_request    (command_request),
        .command_resume     (command_resume),
        .command_suspend    (command_suspend),
        .command_ack        (command_ack),
        .limits_request     (limits_request),
        .u1_inactivity_limit(u1_inactivity_limit),
        .u2_inactivity_limit(u2_inactivity_limit),
        .lfps_response_limit(lfps_response_limit),
        .exit_limit         (exit_limit),
        .lfps_burst_length  (lfps_burst_length),
        .limits_ack         (limits_ack),
        .entry_request      (entry_request),
        .entry_target       (entry_target),
        .entry_done         (entry_done),
        .entry_accepted     (entry_accepted),
        .entry_unanswered   (entry_unanswered),
        .partner_entry      (partner_entry),
        .partner_target     (partner_target),
        .partner_ack        (partner_ack)
    );

    // Port registers and status
    port_config u_config (
        .clock               (core_clock),
        .free_clock          (core_free_clock),
        .reset               (core_reset),
        .config_valid        (config_valid),
        .config_address      (config_address),
        .config_data         (config_data),
        .config_ack          (config_ack),
        .control_link_reset  (control_link_reset),
        .u1_enable           (u1_enable),
        .u2_enable           (u2_enable),
        .command_request     (command_request),
        .command_resume      (command_resume),
        .command_suspend     (command_suspend),
        .command_ack         (command_ack),
        .limits_request      (limits_request),
        .u1_inactivity_limit (u1_inactivity_limit),
        .u2_inactivity_limit (u2_inactivity_limit),
        .lfps_response_limit (lfps_response_limit),
        .exit_limit          (exit_limit),
        .lfps_burst_length   (lfps_burst_length),
        .limits_ack          (limits_ack),
        .config_idle         (config_idle),
        .ref_link_state      (ref_link_state),
        .rx0_dropped         (rx0_dropped),
        .rx1_dropped         (rx1_dropped),
        .link_reset_core     (link_reset_core),
        .phy_reset_ordered   (ref_link_reset_sync),
        .status_link_state   (status_link_state),
        .status_dropped      (status_dropped)
    );

    assign status_in_reset = link_reset_core;
    assign status_event = {status_dropped, framer_events};

    // Power management commands
    link_power u_link_power (
        .clock               (core_clock),
        .reset               (core_reset),
        .link_reset          (link_reset_core),
        .link_state          (status_link_state),
        .u1_enable           (u1_enable),
        .u2_enable           (u2_enable),
        .link_idle           (link_idle),
        .traffic_idle        (traffic_idle),
        .alive_pending       (alive_pending),
        .lc_received_valid   (lc_received_valid),
        .lc_received_command (lc_received_command),
        .pm_send_valid       (pm_send_valid),
        .pm_send_command     (pm_send_command),
        .pm_send_ready       (pm_send_ready),
        .link_active         (link_active),
        .power_idle          (power_idle),
        .link_quiet          (link_quiet),
        .link_busy_seen      (link_busy_seen),
        .entry_request       (entry_request),
        .entry_target        (entry_target),
        .entry_done          (entry_done),
        .entry_accepted      (entry_accepted),
        .entry_unanswered    (entry_unanswered),
        .partner_entry       (partner_entry),
        .partner_target      (partner_target),
        .partner_ack         (partner_ack)
    );

    // Lane receivers
    lane_receiver u_lane0 (
        .clock          (rx0_clock),
        .reset          (rx0_reset),
        .pipe_rx_data   (pipe_rx0_data),
        .pipe_rx_header (pipe_rx0_header),
        .pipe_rx_valid  (pipe_rx0_valid),
        .lane_locked    (lane0_locked),
        .write_valid    (lane0_write_valid),
        .write_data     (lane0_write_data),
        .write_kind     (lane0_write_kind)
    );

    lane_receiver u_lane1 (
        .clock          (rx1_clock),
        .reset          (rx1_reset),
        .pipe_rx_data   (pipe_rx1_data),
        .pipe_rx_header (pipe_rx1_header),
        .pipe_rx_valid  (pipe_rx1_valid),
        .lane_locked    (lane1_locked),
        .write_valid    (lane1_write_valid),
        .write_data     (lane1_write_data),
        .write_kind     (lane1_write_kind)
    );

    // Elastic buffers, read on the transmit clock. A lane reads only while
    // the other lane has a word in range or is held by deskew, so a run of
    // valid-low cycles on one lane skips the same slot on both and the
    // bonded pairs stay aligned, also up to a restart.
    wire         lane0_ready = ((lane0_fill != 5'd0) & (lane0_fill <= ELASTIC_DEPTH)) | lane0_hold;
    wire         lane1_ready = ((lane1_fill != 5'd0) & (lane1_fill <= ELASTIC_DEPTH)) | lane1_hold;
    wire         elastic_read_allow = lane0_ready & lane1_ready;

    elastic_buffer #(
        .ELASTIC_DEPTH (ELASTIC_DEPTH)
    ) u_elastic0 (
        .write_clock (rx0_clock),
        .write_reset (rx0_reset),
        .write_valid (lane0_write_valid),
        .write_data  (lane0_write_data),
        .write_kind  (lane0_write_kind),
        .read_clock  (tx_clock),
        .read_reset  (tx_reset),
        .read_enable (elastic_read_enable),
        .read_hold   (lane0_hold),
        .read_allow  (elastic_read_allow),
        .skp_add     (skp_add),
        .skp_drop    (skp_drop),
        .restart_skip(restart_skip),
        .read_valid  (lane0_read_valid),
        .read_data   (lane0_read_data),
        .read_kind   (lane0_read_kind),
        .fill        (lane0_fill)
    );

    elastic_buffer #(
        .ELASTIC_DEPTH (ELASTIC_DEPTH)
    ) u_elastic1 (
        .write_clock (rx1_clock),
        .write_reset (rx1_reset),
        .write_valid (lane1_write_valid),
        .write_data  (lane1_write_data),
        .write_kind  (lane1_write_kind),
        .read_clock  (tx_clock),
        .read_reset  (tx_reset),
        .read_enable (elastic_read_enable),
        .read_hold   (lane1_hold),
        .read_allow  (elastic_read_allow),
        .skp_add     (skp_add),
        .skp_drop    (skp_drop),
        .restart_skip(restart_skip),
        .read_valid  (lane1_read_valid),
        .read_data   (lane1_read_data),
        .read_kind   (lane1_read_kind),
        .fill        (lane1_fill)
    );

    // One SKP decision for both lanes
    skp_control #(
        .ELASTIC_DEPTH (ELASTIC_DEPTH)
    ) u_skp_control (
        .clock           (tx_clock),
        .reset           (tx_reset),
        .lane0_fill      (lane0_fill),
        .lane1_fill      (lane1_fill),
        .ordered_set_end (ordered_set_end),
        .bonded          (lanes_bonded),
        .read_enable     (elastic_read_enable),
        .skp_add         (skp_add),
        .skp_drop        (skp_drop),
        .restart_skip    (restart_skip)
    );

    // Deskew and bonding
    rx_deskew_bond #(
        .ELASTIC_DEPTH (ELASTIC_DEPTH)
    ) u_deskew (
        .clock           (tx_clock),
        .reset           (tx_reset),
        .lane0_valid     (lane0_read_valid),
        .lane0_data      (lane0_read_data),
        .lane0_kind      (lane0_read_kind),
        .lane0_hold      (lane0_hold),
        .lane1_valid     (lane1_read_valid),
        .lane1_data      (lane1_read_data),
        .lane1_kind      (lane1_read_kind),
        .lane1_hold      (lane1_hold),
        .ordered_set_end (ordered_set_end),
        .bonded          (lanes_bonded),
        .bond_valid      (bond_valid),
        .bond_data       (bond_data)
    );

    // Hold the FIFOs' core sides in reset until every PHY clock has
    // acknowledged the link reset
    assign core_link_clear = core_reset | link_reset_core;

    rx_cdc_fifo u_rx_fifo (
        .write_clock     (tx_clock),
        .write_reset     (tx_reset),
        .bond_valid      (bond_valid),
        .bond_data       (bond_data),
        .lane0_locked    (lane0_locked),
        .lane1_locked    (lane1_locked),
        .read_clock      (core_clock),
        .read_reset      (core_link_clear),
        .rx_stream_valid (rx_stream_valid),
        .rx_stream_data  (rx_stream_data),
        .rx_lanes_locked (rx_lanes_locked)
    );

    tx_cdc_fifo u_tx_fifo (
        .write_clock     (core_clock),
        .write_reset     (core_link_clear),
        .tx_stream_valid (tx_stream_valid),
        .tx_stream_data  (tx_stream_data),
        .tx_stream_ready (tx_stream_ready),
        .read_clock      (tx_clock),
        .read_reset      (tx_reset),
        .pair_take       (pair_take),
        .pair_valid      (pair_valid),
        .pair_data       (pair_data)
    );

    // Transmit lanes
    tx_lane_path u_tx_lanes (
        .clock           (tx_clock),
        .reset           (tx_reset),
        .pair_valid      (pair_valid),
        .pair_data       (pair_data),
        .pair_take       (pair_take),
        .pipe_tx0_data   (pipe_tx0_data),
        .pipe_tx0_header (pipe_tx0_header),
        .pipe_tx0_valid  (pipe_tx0_valid),
        .pipe_tx1_data   (pipe_tx1_data),
        .pipe_tx1_header (pipe_tx1_header),
        .pipe_tx1_valid  (pipe_tx1_valid)
    );

    // Receive framer
    rx_framer u_rx_framer (
        .clock                    (core_clock),
        .reset                    (core_reset),
        .link_reset               (link_reset_core),
        .rx_stream_valid          (rx_stream_valid),
        .rx_stream_data           (rx_stream_data),
        .rx_lanes_locked          (rx_lanes_locked),
        .rx_word_valid            (rx_word_valid),
        .rx_word_data             (rx_word_data),
        .rx_word_kind             (rx_word_kind),
        .rx_word_bytes            (rx_word_bytes),
        .rx_word_error            (rx_word_error),
        .lc_received_valid        (lc_received_valid),
        .lc_received_command      (lc_received_command),
        .header_expected_sequence (header_expected_sequence),
        .header_accept            (header_accept),
        .header_event_valid       (header_event_valid),
        .header_event_good        (header_event_good),
        .header_event_duplicate   (header_event_duplicate),
        .header_event_sequence    (header_event_sequence),
        .status_event             (framer_events),
        .rx_idle                  (rx_idle),
        .rx_traffic_idle          (rx_traffic_idle)
    );

    // Transmit framer
    tx_framer u_tx_framer (
        .clock              (core_clock),
        .reset              (core_reset),
        .link_reset         (link_reset_core),
        .tx_word_valid      (tx_word_valid),
        .tx_word_data       (tx_word_data),
        .tx_word_kind       (tx_word_kind),
        .tx_word_bytes      (tx_word_bytes),
        .tx_word_ready      (tx_word_ready),
        .link_active        (link_active),
        .pm_send_valid      (pm_send_valid),
        .pm_send_command    (pm_send_command),
        .pm_send_ready      (pm_send_ready),
        .lc_send_valid      (lc_send_valid),
        .lc_send_command    (lc_send_command),
        .lc_send_ready      (lc_send_ready),
        .header_allowed     (header_allowed),
        .header_waiting       (header_waiting),
        .header_waiting_class (header_waiting_class),
        .header_pending       (header_pending),
        .header_sequence    (header_sequence),
        .header_taken       (header_taken),
        .header_taken_class (header_taken_class),
        .header_word_valid  (header_word_valid),
        .header_word_entry  (header_word_entry),
        .header_word_index  (header_word_index),
        .header_word_data   (header_word_data),
        .replay_valid       (replay_valid),
        .replay_data        (replay_data),
        .replay_sent        (replay_sent),
        .tx_stream_valid    (tx_stream_valid),
        .tx_stream_data     (tx_stream_data),
        .tx_stream_ready    (tx_stream_ready),
        .tx_packet_start    (tx_packet_start),
        .tx_idle            (tx_idle),
        .tx_traffic_idle    (tx_traffic_idle)
    );

    // Retry and credit tracker
    link_tracker u_tracker (
        .clock                    (core_clock),
        .reset                    (core_reset),
        .link_reset               (link_reset_core),
        .link_active              (link_active),
        .lc_received_valid        (lc_received_valid),
        .lc_received_command      (lc_received_command),
        .header_event_valid       (header_event_valid),
        .header_event_good        (header_event_good),
        .header_event_duplicate   (header_event_duplicate),
        .header_event_sequence    (header_event_sequence),
        .header_expected_sequence (header_expected_sequence),
        .header_accept            (header_accept),
        .lc_send_valid            (lc_send_valid),
        .lc_send_command          (lc_send_command),
        .lc_send_ready            (lc_send_ready),
        .header_allowed           (header_allowed),
        .header_waiting           (header_waiting),
        .header_waiting_class     (header_waiting_class),
        .header_pending           (header_pending),
        .header_sequence          (header_sequence),
        .header_taken             (header_taken),
        .header_taken_class       (header_taken_class),
        .header_word_valid        (header_word_valid),
        .header_word_entry        (header_word_entry),
        .header_word_index        (header_word_index),
        .header_word_data         (header_word_data),
        .retry_read_valid         (retry_read_valid),
        .retry_read_entry         (retry_read_entry),
        .retry_return_valid       (retry_return_valid),
        .replay_valid             (replay_valid),
        .replay_sent              (replay_sent),
        .retry_write_valid        (retry_write_valid),
        .retry_write_entry        (retry_write_entry),
        .retry_write_word         (retry_write_word),
        .retry_write_data         (retry_write_data),
        .credit_return_valid      (credit_return_valid),
        .credit_return_class      (credit_return_class),
        .tx_packet_start          (tx_packet_start),
        .tx_word_valid            (tx_word_valid),
        .tx_idle                  (tx_idle),
        .rx_idle                  (rx_idle),
        .tx_traffic_idle          (tx_traffic_idle),
        .rx_traffic_idle          (rx_traffic_idle),
        .link_idle                (link_idle),
        .traffic_idle             (traffic_idle),
        .alive_pending            (alive_pending)
    );

    // Replay the returned entry without its delayed bit and CRC-5, which the
    // transmit framer makes anew
    assign replay_data = retry_return_data[114:0];

    // Scan chains are stitched after synthesis
    assign scan_out = 4'd0;

endmodule
