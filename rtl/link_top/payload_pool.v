// Payload pool

module payload_pool (
    input  wire          clock,
    input  wire          reset,
    input  wire          scan_enable,
    input  wire [3:0]    fabric_request,
    input  wire [3:0]    fabric_write,
    input  wire [31:0]   fabric_row,
    input  wire [255:0]  beat_data,
    input  wire [31:0]   request_pair,
    input  wire [31:0]   request_write,
    input  wire [31:0]   request_urgent,
    input  wire [63:0]   write_row,
    input  wire [63:0]   read_row,
    input  wire [2047:0] write_data,
    output wire [31:0]   grant,
    output wire [3:0]    fabric_read_grant,
    output wire [1023:0] read_data
);

    genvar pair;
    genvar engine;

    wire [7:0]  pair_request [0:3];
    wire [7:0]  pair_write [0:3];
    wire [7:0]  pair_urgent [0:3];
    wire [63:0] pair_row [0:3];
    wire [7:0]  pair_grant [0:3];

    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair

            // Gather the engines' requests at this pair, each a line write
            // or a line read, and hand back each engine's grant
            for (engine = 0; engine < 8; engine = engine + 1) begin : g_request
                assign pair_request[pair][engine] = request_pair[engine*4 + pair];
                assign pair_write[pair][engine] = request_write[engine*4 + pair];
                assign pair_urgent[pair][engine] = request_urgent[engine*4 + pair];
                assign pair_row[pair][engine*8 +: 8] = request_write[engine*4 + pair] ? write_row[engine*8 +: 8]
                                                                                     : read_row[engine*8 +: 8];
                assign grant[engine*4 + pair] = pair_grant[pair][engine];
            end

            pool_pair u_pair (
                .clock          (clock),
                .reset          (reset),
                .scan_enable    (scan_enable),
                .fabric_request (fabric_request[pair]),
                .fabric_write   (fabric_write[pair]),
                .fabric_row     (fabric_row[pair*8 +: 8]),
                .beat_data      (beat_data),
                .request        (pair_request[pair]),
                .request_write  (pair_write[pair]),
                .request_urgent (pair_urgent[pair]),
                .request_row    (pair_row[pair]),
                .write_data     (write_data),
                .grant             (pair_grant[pair]),
                .fabric_read_grant (fabric_read_grant[pair]),
                .read_data         (read_data[pair*256 +: 256])
            );
        end
    endgenerate

endmodule
