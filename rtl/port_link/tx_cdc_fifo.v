// Transmit clock-crossing FIFO

module tx_cdc_fifo (
    // core side
    input  wire        write_clock,
    input  wire        write_reset,
    input  wire        tx_stream_valid,
    input  wire [31:0] tx_stream_data,
    output wire        tx_stream_ready,

    // transmit clock side
    input  wire        read_clock,
    input  wire        read_reset,
    input  wire        pair_take,
    output wire        pair_valid,
    output wire [63:0] pair_data
);

    reg [31:0] words [0:15];

    reg [3:0] write_pointer;
    reg [3:0] write_gray;
    reg [3:0] read_pointer;
    reg [3:0] read_gray;

    genvar bit_number;
    integer slot;

    // Write side

    reg [15:0] word_select;
    wire [3:0] read_gray_seen;

    generate
        for (bit_number = 0; bit_number < 4; bit_number = bit_number + 1) begin : read_pointer_sync
            sync_bit u_sync (
                .clock    (write_clock),
                .reset    (write_reset),
                .data_in  (read_gray[bit_number]),
                .data_out (read_gray_seen[bit_number])
            );
        end
    endgenerate

    // Fill a pair, even word first, then publish it. A one-hot word select
    // keeps the pointer decode out of the 1 GHz write-enable path.
    wire       write_odd    = |(word_select & 16'hAAAA);
    reg        write_ready;
    wire       write_accept = tx_stream_valid & write_ready;
    wire       pair_done    = write_accept & write_odd;
    wire [3:0] write_next   = write_pointer + 4'd1;
    wire [3:0] gray_next    = write_next ^ (write_next >> 1);

    always @(posedge write_clock) begin
        if (write_reset) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
            word_select <= 16'h0001;
        end else if (write_accept) begin
            word_select <= {word_select[14:0], word_select[15]};
            if (write_odd) begin
                write_pointer <= write_next;
                write_gray <= gray_next;
            end
        end
    end

    // Load the open half on every ready cycle. The entry is not yet
    // published, so a cycle without valid only leaves a word that the next
    // one replaces, and valid stays out of the write-enable fan-out.
    always @(posedge write_clock) begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            if (write_ready && word_select[slot]) begin
                words[slot] <= tx_stream_data;
            end
        end
    end

    // Register ready against the older read pointer, which only errs
    // toward full. A half-written pair always has its entry. Ready drops
    // in the first cycle of reset too.
    wire [3:0] gray_after = pair_done ? gray_next : write_gray;
    wire       odd_after  = write_accept ? ~write_odd : write_odd;
    wire       full_after = (gray_after == {~read_gray_seen[3:2], read_gray_seen[1:0]});

    always @(posedge write_clock) begin
        if (write_reset) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= odd_after | ~full_after;
        end
    end

    assign tx_stream_ready = write_ready & ~write_reset;

    // Read side

    wire [3:0] write_gray_seen;

    generate
        for (bit_number = 0; bit_number < 4; bit_number = bit_number + 1) begin : write_pointer_sync
            sync_bit u_sync (
                .clock    (read_clock),
                .reset    (read_reset),
                .data_in  (write_gray[bit_number]),
                .data_out (write_gray_seen[bit_number])
            );
        end
    endgenerate

    // Show the oldest pair
    wire [3:0] read_next = read_pointer + 4'd1;

    assign pair_valid = (read_gray != write_gray_seen);
    assign pair_data = {words[{read_pointer[2:0], 1'b1}], words[{read_pointer[2:0], 1'b0}]};

    always @(posedge read_clock) begin
        if (read_reset) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (pair_take && pair_valid) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

endmodule
