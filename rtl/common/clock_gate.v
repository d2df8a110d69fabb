// Clock gate

module clock_gate (
    input  wire clock_in,
    input  wire enable,
    input  wire test_enable,
    output wire clock_out
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clock_in),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clock_out)
    );

endmodule
