// CRC-32 byte step

module crc32_step #(
    parameter BYTES = 4
) (
    input  wire [31:0] crc_in,
    input  wire [31:0] data,
    output reg  [31:0] crc_out
);

    integer i;
    reg     feedback;

    // Shift in the low BYTES bytes, bit 0 first
    always @(*) begin
        crc_out = crc_in;
        for (i = 0; i < 8 * BYTES; i = i + 1) begin
            feedback = crc_out[0] ^ data[i];
            crc_out = crc_out >> 1;
            if (feedback)
                crc_out = crc_out ^ 32'hEDB8_8320;
        end
    end

endmodule
