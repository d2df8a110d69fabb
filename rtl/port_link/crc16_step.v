// CRC-16 word step

module crc16_step (
    input  wire [15:0] crc_in,
    input  wire [31:0] data,
    output reg  [15:0] crc_out
);

    integer i;
    reg     feedback;

    // Shift in four bytes, bit 0 first
    always @(*) begin
        crc_out = crc_in;
        for (i = 0; i < 32; i = i + 1) begin
            feedback = crc_out[0] ^ data[i];
            crc_out = crc_out >> 1;
            if (feedback)
                crc_out = crc_out ^ 16'hA001;
        end
    end

endmodule
