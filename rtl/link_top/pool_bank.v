// Payload bank and its input select

module pool_bank (
    input  wire          clock,
    input  wire          fabric_request,
    input  wire          fabric_write,
    input  wire [7:0]    fabric_row,
    input  wire [127:0]  beat_data,
    input  wire [8:0]    round_robin_grant,
    input  wire [7:0]    request_write,
    input  wire [63:0]   request_row,
    input  wire [1023:0] write_data,
    output wire [127:0]  read_data
);

    integer engine;

    // This bank's own one-hot selects: the fabric link's access, or an
    // engine. The early request clock's hold pads go on these nine nets,
    // ahead of the address and data fan-out.
    (* keep *) wire [8:0] select;

    reg  [7:0]   row;
    reg          write;
    reg  [127:0] data;

    assign select[8] = (fabric_request & fabric_write) | round_robin_grant[8];
    assign select[7:0] = round_robin_grant[7:0] & {8{~(fabric_request & fabric_write)}};

    // Select the granted address and data
    always @(*) begin
        row = {8{select[8]}} & fabric_row;
        write = select[8] & fabric_write;
        data = {128{select[8]}} & beat_data;
        for (engine = 0; engine < 8; engine = engine + 1) begin
            row = row | ({8{select[engine]}} & request_row[engine*8 +: 8]);
            write = write | (select[engine] & request_write[engine]);
            data = data | ({128{select[engine]}} & write_data[engine*128 +: 128]);
        end
    end

    sram_256x128 u_bank (
        .clock        (clock),
        .chip_enable  (|select),
        .write_enable (write),
        .address      (row),
        .write_data   (data),
        .read_data    (read_data)
    );

endmodule
