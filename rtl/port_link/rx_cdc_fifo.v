// Receive clock-crossing FIFO

module rx_cdc_fifo (
    // transmit clock side
    input  wire        write_clock,
    input  wire        write_reset,
    input  wire        bond_valid,
    input  wire [63:0] bond_data,

    // lane clock domains
    input  wire        lane0_locked,
    input  wire        lane1_locked,

    // core side
    input  wire        read_clock,
    input  wire        read_reset,
    output wire        rx_stream_valid,
    output reg  [31:0] rx_stream_data,
    output reg         rx_lanes_locked
);

    reg [31:0] words [0:15];

    reg [3:0] write_pointer;
    reg [3:0] write_gray;
    reg [3:0] read_pointer;
    reg [3:0] read_gray;

    genvar bit_number;
    integer slot;

    // Write side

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

    // Drop a pair when full, which the core read rate rules out
    wire       write_full   = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
    wire       write_accept = bond_valid & ~write_full;
    wire [3:0] write_next   = write_pointer + 4'd1;

    always @(posedge write_clock) begin
        if (write_reset) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_accept) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    always @(posedge write_clock) begin
        if (write_accept) begin
            words[{write_pointer[2:0], 1'b0}] <= bond_data[31:0];
            words[{write_pointer[2:0], 1'b1}] <= bond_data[63:32];
        end
    end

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

    // Step through the words of each pair, lane 0's first. A one-hot word
    // select keeps the pointer decode out of the 1 GHz read path.
    reg  [15:0] word_select;
    reg         read_valid;
    wire        read_empty = (read_gray == write_gray_seen);
    wire        read_high  = |(word_select & 16'hAAAA);
    wire [3:0]  read_next  = read_pointer + 4'd1;

    always @(posedge read_clock) begin
        if (read_reset) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
            word_select <= 16'h0001;
            read_valid <= 1'b0;
        end else begin
            read_valid <= ~read_empty;
            if (!read_empty) begin
                word_select <= {word_select[14:0], word_select[15]};
                if (read_high) begin
                    read_pointer <= read_next;
                    read_gray <= read_next ^ (read_next >> 1);
                end
            end
        end
    end

    // Keep the stream empty from the first cycle of reset
    assign rx_stream_valid = read_valid & ~read_reset;

    reg [31:0] word_out;

    always @(*) begin
        word_out = 32'h0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            word_out = word_out | (words[slot] & {32{word_select[slot]}});
        end
    end

    // Capture only published words, so no flop samples a word in flight
    always @(posedge read_clock) begin
        if (!read_empty) begin
            rx_stream_data <= word_out;
        end
    end

    // Synchronize both lock flags
    wire lane0_locked_core;
    wire lane1_locked_core;

    sync_bit u_lane0_locked_sync (
        .clock    (read_clock),
        .reset    (read_reset),
        .data_in  (lane0_locked),
        .data_out (lane0_locked_core)
    );

    sync_bit u_lane1_locked_sync (
        .clock    (read_clock),
        .reset    (read_reset),
        .data_in  (lane1_locked),
        .data_out (lane1_locked_core)
    );

    // Register the combined flag, since it crosses again to ref_clk
    always @(posedge read_clock) begin
        if (read_reset) begin
            rx_lanes_locked <= 1'b0;
        end else begin
            rx_lanes_locked <= lane0_locked_core & lane1_locked_core;
        end
    end

endmodule
