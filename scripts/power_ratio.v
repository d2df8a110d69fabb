// Clock gate cell for simulation

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
