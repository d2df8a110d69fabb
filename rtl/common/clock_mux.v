// Scan clock mux

module clock_mux (
    input  wire clock_in,
    input  wire scan_clock,
    input  wire test_mode,
    output wire clock_out
);

    assign clock_out = test_mode ? scan_clock : clock_in;

endmodule
