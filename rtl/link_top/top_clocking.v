// Top clocks and resets

module top_clocking (
    input  wire core_clk,
    input  wire apb_clk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire core_rst_n,
    input  wire apb_rst_n,
    output wire core_clock,
    output wire apb_clock,
    output wire core_reset,
    output wire apb_reset,
    output wire core_reset_apb
);

    // Scan clock muxes
    clock_mux u_core_mux (
        .clock_in   (core_clk),
        .scan_clock (scan_clk),
        .test_mode  (test_mode),
        .clock_out  (core_clock)
    );

    clock_mux u_apb_mux (
        .clock_in   (apb_clk),
        .scan_clock (scan_clk),
        .test_mode  (test_mode),
        .clock_out  (apb_clock)
    );

    // Reset synchronizers
    reset_sync u_core_reset (
        .clock      (core_clock),
        .reset_n_in (core_rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    reset_sync u_apb_reset (
        .clock      (apb_clock),
        .reset_n_in (apb_rst_n),
        .test_mode  (test_mode),
        .reset_out  (apb_reset)
    );

    // Catch a core reset of any width on the APB side: the pin clears this
    // synchronizer at once, and it holds the reset for two APB edges after
    // the release, where a level sampled from the core domain could miss it
    reset_sync u_core_reset_apb (
        .clock      (apb_clock),
        .reset_n_in (core_rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset_apb)
    );

endmodule
