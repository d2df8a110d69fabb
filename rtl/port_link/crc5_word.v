// CRC-5 of an 11-bit link control field

module crc5_word (
    input  wire [10:0] data,
    output reg  [4:0]  crc
);

    integer i;
    reg     feedback;

    // Shift in bit 0 first from the all-ones seed, then invert
    always @(*) begin
        crc = 5'h1F;
        for (i = 0; i < 11; i = i + 1) begin
            feedback = crc[0] ^ data[i];
            crc = crc >> 1;
            if (feedback)
                crc = crc ^ 5'h14;
        end
        crc = crc ^ 5'h1F;
    end

endmodule
