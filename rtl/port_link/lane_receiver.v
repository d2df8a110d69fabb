// Lane receiver

module lane_receiver (
    input  wire        clock,
    input  wire        reset,

    // PIPE receive pins
    input  wire [31:0] pipe_rx_data,
    input  wire [3:0]  pipe_rx_header,
    input  wire        pipe_rx_valid,

    // block lock
    output reg         lane_locked,

    // tagged words to the elastic buffer
    output reg         write_valid,
    output reg  [31:0] write_data,
    output reg  [1:0]  write_kind
);

    localparam [1:0]  KIND_DATA    = 2'd0;
    localparam [1:0]  KIND_CONTROL = 2'd1;
    localparam [1:0]  KIND_SKP     = 2'd2;
    localparam [1:0]  KIND_SKP_END = 2'd3;
    localparam [22:0] LFSR_SEED    = 23'h1DBFBC;

    // Input register
    reg [31:0] in_data;
    reg [3:0]  in_header;
    reg        in_valid;

    always @(posedge clock) begin
        in_data <= pipe_rx_data;
        in_header <= pipe_rx_header;
        in_valid <= pipe_rx_valid;
    end

    // Block state
    reg [2:0]  word_index;
    reg        in_data_block;
    reg        in_ordered_set;
    reg [1:0]  good_count;
    reg [1:0]  bad_count;
    reg [22:0] lfsr;

    // Descramble with the current LFSR state
    wire [31:0] keystream;
    wire [22:0] lfsr_advanced;

    scrambler_lfsr u_descrambler (
        .state      (lfsr),
        .keystream  (keystream),
        .next_state (lfsr_advanced)
    );

    wire [31:0] descrambled = in_data ^ keystream;

    // Decode the word
    wire block_start    = (word_index == 3'd0);
    wire header_data    = (in_header == 4'b1100);
    wire header_control = (in_header == 4'b0011);
    wire header_good    = header_data | header_control;
    wire skp_word       = (in_data == 32'hCCCC_CCCC);
    wire skp_end_word   = (in_data[7:0] == 8'h33);
    wire skp_first      = header_control & (in_data[7:0] == 8'hCC);

    // Next state of the block lock
    reg [2:0]  word_index_next;
    reg        in_data_block_next;
    reg        in_ordered_set_next;
    reg [1:0]  good_count_next;
    reg [1:0]  bad_count_next;
    reg        locked_next;
    reg [22:0] lfsr_next;
    reg [31:0] word_next;
    reg [1:0]  kind_next;

    always @(*) begin
        word_index_next = word_index;
        in_data_block_next = in_data_block;
        in_ordered_set_next = in_ordered_set;
        good_count_next = good_count;
        bad_count_next = bad_count;
        locked_next = lane_locked;
        lfsr_next = lfsr;
        word_next = in_data;
        kind_next = KIND_CONTROL;

        if (in_valid && block_start) begin
            if (header_good) begin
                // Count good headers up to lock
                bad_count_next = 2'd0;
                if (good_count == 2'd3) begin
                    locked_next = 1'b1;
                end else begin
                    good_count_next = good_count + 2'd1;
                end
                word_index_next = 3'd1;
                in_data_block_next = header_data;
                in_ordered_set_next = skp_first;
                if (header_data) begin
                    word_next = descrambled;
                    kind_next = KIND_DATA;
                    lfsr_next = lfsr_advanced;
                end else if (skp_first && skp_word) begin
                    kind_next = KIND_SKP;
                end
            end else begin
                good_count_next = 2'd0;
                if (lane_locked && bad_count != 2'd3) begin
                    // Take a bad header under lock as a data block, so the
                    // descrambler stays in step across a single header error
                    bad_count_next = bad_count + 2'd1;
                    word_index_next = 3'd1;
                    in_data_block_next = 1'b1;
                    in_ordered_set_next = 1'b0;
                    word_next = descrambled;
                    kind_next = KIND_DATA;
                    lfsr_next = lfsr_advanced;
                end else begin
                    // Slip the block phase by one word
                    bad_count_next = 2'd0;
                    locked_next = 1'b0;
                end
            end
        end else if (in_valid && in_ordered_set) begin
            // Close a SKP ordered set on its SKPEND word
            if (skp_word && word_index != 3'd4) begin
                kind_next = KIND_SKP;
                word_index_next = word_index + 3'd1;
            end else begin
                word_index_next = 3'd0;
                in_ordered_set_next = 1'b0;
                if (skp_end_word) begin
                    kind_next = KIND_SKP_END;
                    lfsr_next = in_data[30:8];
                end
            end
        end else if (in_valid) begin
            // Step through a data or control block
            if (word_index == 3'd3) begin
                word_index_next = 3'd0;
            end else begin
                word_index_next = word_index + 3'd1;
            end
            if (in_data_block) begin
                word_next = descrambled;
                kind_next = KIND_DATA;
                lfsr_next = lfsr_advanced;
            end
        end
    end

    // Update the lock state
    always @(posedge clock) begin
        if (reset) begin
            word_index <= 3'd0;
            in_data_block <= 1'b0;
            in_ordered_set <= 1'b0;
            good_count <= 2'd0;
            bad_count <= 2'd0;
            lane_locked <= 1'b0;
            lfsr <= LFSR_SEED;
        end else begin
            word_index <= word_index_next;
            in_data_block <= in_data_block_next;
            in_ordered_set <= in_ordered_set_next;
            good_count <= good_count_next;
            bad_count <= bad_count_next;
            lane_locked <= locked_next;
            lfsr <= lfsr_next;
        end
    end

    // Pass words on only under lock
    always @(posedge clock) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= in_valid & locked_next;
        end
    end

    always @(posedge clock) begin
        write_data <= word_next;
        write_kind <= kind_next;
    end

endmodule
