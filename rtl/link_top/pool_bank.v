// Payload bank and its input select

module pool_bank (
    input  wire          clock,
    input  wire          fabric_first,
    input  wire [7:0]    fabric_request,
    input  wire [7:0]    round_robin_grant,
    input  wire [7:0]    request_write,
    input  wire [63:0]   request_row,
    input  wire [1023:0] write_data,
    output wire [127:0]  read_data
);

    integer engine;

    // This bank's own one-hot selects. The early request clock's hold pads
    // go on these eight nets, ahead of the address and data fan-out.
    (* keep *) wire [7:0] select;

    reg  [7:0]   row;
    reg          write;
    reg  [127:0] data;

    assign select = fabric_first ? fabric_request : round_robin_grant;

    // Select the granted engine's address and data
    always @(*) begin
        row = 8'd0;
        write = 1'b0;
        data = 128'd0;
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
