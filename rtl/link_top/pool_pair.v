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

    genvar engine;

    wire [7:0]    fabric_request;
    wire          fabric_first;
    wire [7:0]    round_robin_grant;
    wire          bank_clock;
    wire          capture_clock;
    wire [1023:0] west_data;
    wire [1023:0] east_data;
    wire [127:0]  west_read;
    wire [127:0]  east_read;
    wire          granted_write;

    reg           read_issued;
    reg           fabric_read_issued;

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

    // The engines' grants; each bank makes its own selects from the same
    // terms
    assign grant = fabric_first ? fabric_request : round_robin_grant;

    assign granted_write = |(grant & request_write);
    assign fabric_grant = |(grant & request_fabric);

    // Clock the banks only when asked
    clock_gate u_bank_gate (
        .clock_in    (clock),
        .enable      (|request),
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

    pool_bank u_west (
        .clock             (bank_clock),
        .fabric_first      (fabric_first),
        .fabric_request    (fabric_request),
        .round_robin_grant (round_robin_grant),
        .request_write     (request_write),
        .request_row       (request_row),
        .write_data        (west_data),
        .read_data         (west_read)
    );

    pool_bank u_east (
        .clock             (bank_clock),
        .fabric_first      (fabric_first),
        .fabric_request    (fabric_request),
        .round_robin_grant (round_robin_grant),
        .request_write     (request_write),
        .request_row       (request_row),
        .write_data        (east_data),
        .read_data         (east_read)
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
