// Payload bank pair

module pool_pair (
    input  wire          clock,
    input  wire          reset,
    input  wire          scan_enable,
    input  wire [7:0]    request,
    input  wire [7:0]    request_write,
    input  wire [7:0]    request_fabric,
    input  wire [63:0]   request_row,
    input  wire [2047:0] write_data,
    output wire [7:0]    grant,
    output wire          fabric_grant,
    output reg           read_fabric_valid,
    output reg  [255:0]  read_data
);

    integer engine;

    wire [7:0]   fabric_request;
    wire         fabric_first;
    wire [7:0]   round_robin_grant;
    wire         bank_clock;
    wire         capture_clock;
    wire [127:0] west_read;
    wire [127:0] east_read;
    wire         granted_write;

    reg  [7:0]   west_row;
    reg  [7:0]   east_row;
    reg          west_write;
    reg          east_write;
    reg  [127:0] west_data;
    reg  [127:0] east_data;
    reg          read_issued;
    reg          fabric_read_issued;

    // A fabric read goes ahead of the round robin, which then keeps its
    // place. Only the delivering engine makes such reads, and their rate
    // sets the receive throughput.
    assign fabric_request = request & request_fabric;
    assign fabric_first = |fabric_request;

    round_robin_arbiter #(
        .WIDTH (8)
    ) u_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (~fabric_first),
        .request (request),
        .grant   (round_robin_grant)
    );

    assign grant = fabric_first ? fabric_request : round_robin_grant;

    // One-hot selects, one set a bank. Hold pads for the early request
    // clock go on these nets, ahead of the address and data fan-out.
    (* keep *) wire [7:0] select_west;
    (* keep *) wire [7:0] select_east;

    assign select_west = grant;
    assign select_east = grant;

    // Select the granted engine's address and data
    always @(*) begin
        west_row = 8'd0;
        east_row = 8'd0;
        west_write = 1'b0;
        east_write = 1'b0;
        west_data = 128'd0;
        east_data = 128'd0;
        for (engine = 0; engine < 8; engine = engine + 1) begin
            west_row = west_row | ({8{select_west[engine]}} & request_row[engine*8 +: 8]);
            east_row = east_row | ({8{select_east[engine]}} & request_row[engine*8 +: 8]);
            west_write = west_write | (select_west[engine] & request_write[engine]);
            east_write = east_write | (select_east[engine] & request_write[engine]);
            west_data = west_data | ({128{select_west[engine]}} & write_data[engine*256 +: 128]);
            east_data = east_data | ({128{select_east[engine]}} & write_data[engine*256+128 +: 128]);
        end
    end

    assign granted_write = |(grant & request_write);
    assign fabric_grant = |(grant & request_fabric);

    // Clock the banks only when asked
    clock_gate u_bank_gate (
        .clock_in    (clock),
        .enable      (|request),
        .test_enable (scan_enable),
        .clock_out   (bank_clock)
    );

    sram_256x128 u_west (
        .clock        (bank_clock),
        .chip_enable  (|select_west),
        .write_enable (west_write),
        .address      (west_row),
        .write_data   (west_data),
        .read_data    (west_read)
    );

    sram_256x128 u_east (
        .clock        (bank_clock),
        .chip_enable  (|select_east),
        .write_enable (east_write),
        .address      (east_row),
        .write_data   (east_data),
        .read_data    (east_read)
    );

    // Mark the cycle after a read
    always @(posedge clock) begin
        if (reset) begin
            read_issued <= 1'b0;
            fabric_read_issued <= 1'b0;
            read_fabric_valid <= 1'b0;
        end else begin
            read_issued <= (|grant) & ~granted_write;
            fabric_read_issued <= fabric_grant;
            read_fabric_valid <= fabric_read_issued;
        end
    end

    // Capture read data at the pair; these registers take the late clock
    clock_gate u_capture_gate (
        .clock_in    (clock),
        .enable      (read_issued),
        .test_enable (scan_enable),
        .clock_out   (capture_clock)
    );

    always @(posedge capture_clock) begin
        read_data <= {east_read, west_read};
    end

endmodule
