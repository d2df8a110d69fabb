// Payload bank pair

module pool_pair (
    input  wire          clock,
    input  wire          reset,
    input  wire          scan_enable,
    input  wire          fabric_request,
    input  wire          fabric_write,
    input  wire [7:0]    fabric_row,
    input  wire [255:0]  beat_data,
    input  wire [7:0]    request,
    input  wire [7:0]    request_write,
    input  wire [7:0]    request_urgent,
    input  wire [63:0]   request_row,
    input  wire [2047:0] write_data,
    output wire [7:0]    grant,
    output wire          fabric_read_grant,
    output wire [255:0]  read_data
);

    genvar engine;

    wire [8:0]    round_robin_grant;
    wire [7:0]    urgent_request;
    wire [8:0]    round_robin_request;
    wire          beat_write;
    wire          bank_clock;
    wire [1023:0] west_data;
    wire [1023:0] east_data;

    // The fabric link's beat write goes first, and the round robin then
    // keeps its place. The engines' urgent requests, receive writes and
    // transmit reads near their deadline, share the round robin next, then
    // comes the fabric link's delivery read, then the other engines.
    assign beat_write = fabric_request & fabric_write;
    assign urgent_request = request & request_urgent;
    assign round_robin_request = (|urgent_request) ? {1'b0, urgent_request}
                               : ((fabric_request & ~fabric_write) ? 9'h100 : {1'b0, request});

    round_robin_arbiter #(
        .WIDTH (9)
    ) u_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (~beat_write),
        .request (round_robin_request),
        .grant   (round_robin_grant)
    );

    // The grants; each bank makes its own selects from the same terms
    assign grant = round_robin_grant[7:0] & {8{~beat_write}};
    assign fabric_read_grant = round_robin_grant[8];

    // Clock the banks only when asked
    clock_gate u_bank_gate (
        .clock_in    (clock),
        .enable      (fabric_request | (|request)),
        .test_enable (scan_enable),
        .clock_out   (bank_clock)
    );

    // West bank holds bytes 0 to 15 of each line, east bank 16 to 31
    generate
        for (engine = 0; engine < 8; engine = engine + 1) begin : g_split
            assign west_data[engine*128 +: 128] = write_data[engine*256 +: 128];
            assign east_data[engine*128 +: 128] = write_data[engine*256+128 +: 128];
        end
    endgenerate

    // A read's data stays on the bank outputs until the bank's next read,
    // so the fabric link and the engines take it from there in the next
    // cycle
    pool_bank u_west (
        .clock             (bank_clock),
        .fabric_request    (fabric_request),
        .fabric_write      (fabric_write),
        .fabric_row        (fabric_row),
        .beat_data         (beat_data[127:0]),
        .round_robin_grant (round_robin_grant),
        .request_write     (request_write),
        .request_row       (request_row),
        .write_data        (west_data),
        .read_data         (read_data[127:0])
    );

    pool_bank u_east (
        .clock             (bank_clock),
        .fabric_request    (fabric_request),
        .fabric_write      (fabric_write),
        .fabric_row        (fabric_row),
        .beat_data         (beat_data[255:128]),
        .round_robin_grant (round_robin_grant),
        .request_write     (request_write),
        .request_row       (request_row),
        .write_data        (east_data),
        .read_data         (read_data[255:128])
    );

endmodule
