// Port link partition

module port_link #(
    parameter ELASTIC_DEPTH = 12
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

endmodule
