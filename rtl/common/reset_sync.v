// Reset synchronizer

module reset_sync (
    input  wire clock,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    reg stage1;
    reg stage2;

    wire pin_reset;
    wire synchronized_reset;
    wire functional_select;

    // Assert at once, release after two edges
    always @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Build the scan bypass from fixed cells. A mux left to synthesis came out
    // with a consensus term that passed the raw pin in functional mode.
    INVx1_ASAP7_75t_R u_pin_inverter (
        .A (reset_n_in),
        .Y (pin_reset)
    );

    INVx1_ASAP7_75t_R u_stage_inverter (
        .A (stage2),
        .Y (synchronized_reset)
    );

    INVx1_ASAP7_75t_R u_select_inverter (
        .A (test_mode),
        .Y (functional_select)
    );

    AO22x2_ASAP7_75t_R u_bypass (
        .A1 (pin_reset),
        .A2 (test_mode),
        .B1 (synchronized_reset),
        .B2 (functional_select),
        .Y  (reset_out)
    );

endmodule
