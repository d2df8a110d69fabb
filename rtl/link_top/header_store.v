// Header store

module header_store (
    input  wire          clock,
    input  wire          reset,
    input  wire          scan_enable,

    // retry entries, from and to the partitions
    input  wire [7:0]    retry_write_valid,
    input  wire [15:0]   retry_write_entry,
    input  wire [15:0]   retry_write_word,
    input  wire [255:0]  retry_write_data,
    input  wire [7:0]    retry_read_valid,
    input  wire [15:0]   retry_read_entry,
    output reg  [7:0]    retry_return_valid,
    output reg  [127:0]  retry_return_data,

    // received headers, written by the engines, read by the fabric link
    input  wire [7:0]    received_write_request,
    input  wire [31:0]   received_write_entry,
    input  wire [1023:0] received_write_data,
    output wire [7:0]    received_write_grant,
    input  wire          received_read_valid,
    input  wire [6:0]    received_read_address,
    output reg           received_return_valid,
    output reg  [127:0]  received_return_data
);

    genvar port;
    integer index;

    wire [7:0]    staging_write_request;
    wire [15:0]   staging_write_entry;
    wire [31:0]   staging_write_words;
    wire [1023:0] staging_write_data;
    wire [7:0]    staging_read_request;
    wire [15:0]   staging_read_entry;
    wire [7:0]    retry_write_grant;
    wire [7:0]    retry_read_grant;
    wire          retry_clock;
    wire          received_clock;
    wire          retry_return_clock;
    wire          received_return_clock;
    wire [127:0]  retry_read_data;
    wire [127:0]  received_read_data;
    wire [127:0]  retry_write_mask;

    reg  [4:0]    retry_write_address;
    reg  [3:0]    retry_write_words;
    reg  [127:0]  retry_write_bits;
    reg  [4:0]    retry_read_address;
    reg  [6:0]    received_write_address;
    reg  [127:0]  received_write_bits;
    reg  [7:0]    retry_read_pending;
    reg           received_read_pending;

    // Staging, one a port
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            retry_staging u_staging (
                .clock               (clock),
                .reset               (reset),
                .scan_enable         (scan_enable),
                .write_valid         (retry_write_valid[port]),
                .write_entry         (retry_write_entry[port*2 +: 2]),
                .write_word          (retry_write_word[port*2 +: 2]),
                .write_data          (retry_write_data[port*32 +: 32]),
                .read_valid          (retry_read_valid[port]),
                .read_entry          (retry_read_entry[port*2 +: 2]),
                .store_write_request (staging_write_request[port]),
                .store_write_entry   (staging_write_entry[port*2 +: 2]),
                .store_write_words   (staging_write_words[port*4 +: 4]),
                .store_write_data    (staging_write_data[port*128 +: 128]),
                .store_write_grant   (retry_write_grant[port]),
                .store_read_request  (staging_read_request[port]),
                .store_read_entry    (staging_read_entry[port*2 +: 2]),
                .store_read_grant    (retry_read_grant[port])
            );
        end
    endgenerate

    // Retry pair arbiters
    round_robin_arbiter #(
        .WIDTH (8)
    ) u_retry_write_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (1'b1),
        .request (staging_write_request),
        .grant   (retry_write_grant)
    );

    round_robin_arbiter #(
        .WIDTH (8)
    ) u_retry_read_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (1'b1),
        .request (staging_read_request),
        .grant   (retry_read_grant)
    );

    // Received pair write arbiter
    round_robin_arbiter #(
        .WIDTH (8)
    ) u_received_write_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (1'b1),
        .request (received_write_request),
        .grant   (received_write_grant)
    );

    // Drive the granted address and data
    always @(*) begin
        retry_write_address = 5'd0;
        retry_write_words = 4'd0;
        retry_write_bits = 128'd0;
        retry_read_address = 5'd0;
        received_write_address = 7'd0;
        received_write_bits = 128'd0;
        for (index = 0; index < 8; index = index + 1) begin
            retry_write_address = retry_write_address | ({5{retry_write_grant[index]}} & {index[2:0], staging_write_entry[index*2 +: 2]});
            retry_write_words = retry_write_words | ({4{retry_write_grant[index]}} & staging_write_words[index*4 +: 4]);
            retry_write_bits = retry_write_bits | ({128{retry_write_grant[index]}} & staging_write_data[index*128 +: 128]);
            retry_read_address = retry_read_address | ({5{retry_read_grant[index]}} & {index[2:0], staging_read_entry[index*2 +: 2]});
            received_write_address = received_write_address | ({7{received_write_grant[index]}} & {index[2:0], received_write_entry[index*4 +: 4]});
            received_write_bits = received_write_bits | ({128{received_write_grant[index]}} & received_write_data[index*128 +: 128]);
        end
    end

    assign retry_write_mask = {{32{retry_write_words[3]}}, {32{retry_write_words[2]}}, {32{retry_write_words[1]}}, {32{retry_write_words[0]}}};

    // Clock each pair only when asked
    clock_gate u_retry_gate (
        .clock_in    (clock),
        .enable      ((|staging_write_request) | (|staging_read_request)),
        .test_enable (scan_enable),
        .clock_out   (retry_clock)
    );

    clock_gate u_received_gate (
        .clock_in    (clock),
        .enable      ((|received_write_request) | received_read_valid),
        .test_enable (scan_enable),
        .clock_out   (received_clock)
    );

    // Retry pair, entry = port * 4 + retry entry
    regfile_128x64 u_retry_low (
        .clock         (retry_clock),
        .write_enable  (|retry_write_grant),
        .write_address ({2'b00, retry_write_address}),
        .write_data    (retry_write_bits[63:0]),
        .write_mask    (retry_write_mask[63:0]),
        .read_enable   (|retry_read_grant),
        .read_address  ({2'b00, retry_read_address}),
        .read_data     (retry_read_data[63:0])
    );

    regfile_128x64 u_retry_high (
        .clock         (retry_clock),
        .write_enable  (|retry_write_grant),
        .write_address ({2'b00, retry_write_address}),
        .write_data    (retry_write_bits[127:64]),
        .write_mask    (retry_write_mask[127:64]),
        .read_enable   (|retry_read_grant),
        .read_address  ({2'b00, retry_read_address}),
        .read_data     (retry_read_data[127:64])
    );

    // Received pair, entry = port * 16 + header entry
    regfile_128x64 u_received_low (
        .clock         (received_clock),
        .write_enable  (|received_write_grant),
        .write_address (received_write_address),
        .write_data    (received_write_bits[63:0]),
        .write_mask    ({64{1'b1}}),
        .read_enable   (received_read_valid),
        .read_address  (received_read_address),
        .read_data     (received_read_data[63:0])
    );

    regfile_128x64 u_received_high (
        .clock         (received_clock),
        .write_enable  (|received_write_grant),
        .write_address (received_write_address),
        .write_data    (received_write_bits[127:64]),
        .write_mask    ({64{1'b1}}),
        .read_enable   (received_read_valid),
        .read_address  (received_read_address),
        .read_data     (received_read_data[127:64])
    );

    // Follow each read to its return register
    always @(posedge clock) begin
        if (reset) begin
            retry_read_pending <= 8'd0;
            retry_return_valid <= 8'd0;
            received_read_pending <= 1'b0;
            received_return_valid <= 1'b0;
        end else begin
            retry_read_pending <= retry_read_grant;
            retry_return_valid <= retry_read_pending;
            received_read_pending <= received_read_valid;
            received_return_valid <= received_read_pending;
        end
    end

    // Return registers
    clock_gate u_retry_return_gate (
        .clock_in    (clock),
        .enable      (|retry_read_pending),
        .test_enable (scan_enable),
        .clock_out   (retry_return_clock)
    );

    clock_gate u_received_return_gate (
        .clock_in    (clock),
        .enable      (received_read_pending),
        .test_enable (scan_enable),
        .clock_out   (received_return_clock)
    );

    always @(posedge retry_return_clock) begin
        retry_return_data <= retry_read_data;
    end

    always @(posedge received_return_clock) begin
        received_return_data <= received_read_data;
    end

endmodule
