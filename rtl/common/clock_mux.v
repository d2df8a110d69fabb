// Scan clock mux

module clock_mux (
    input  wire clock_in,
    input  wire scan_clock,
    input  wire test_mode,
    output wire clock_out
);

    wire functional_select;

    // Use fixed cells so that the clock tree sees one known mux
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (test_mode),
        .Y (functional_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clock_in),
        .A2 (functional_select),
        .B1 (scan_clock),
        .B2 (test_mode),
        .Y  (clock_out)
    );

endmodule
