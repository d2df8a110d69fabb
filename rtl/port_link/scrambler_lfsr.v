// Scrambler LFSR word step

module scrambler_lfsr (
    input  wire [22:0] state,
    output reg  [31:0] keystream,
    output reg  [22:0] next_state
);

    reg [22:0] lfsr;
    reg        feedback;
    integer    i;

    // Shift once per bit, bit 0 first
    always @(*) begin
        lfsr = state;
        for (i = 0; i < 32; i = i + 1) begin
            keystream[i] = lfsr[22];
            feedback = lfsr[22] ^ lfsr[20] ^ lfsr[15] ^ lfsr[7] ^ lfsr[4] ^ lfsr[1];
            lfsr = {lfsr[21:0], feedback};
        end
        next_state = lfsr;
    end

endmodule
