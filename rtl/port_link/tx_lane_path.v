// Transmit lane path

module tx_lane_path (
    input  wire        clock,
    input  wire        reset,

    // pairs from the transmit FIFO, even word in bits 31:0
    input  wire        pair_valid,
    input  wire [63:0] pair_data,
    output wire        pair_take,

    // PIPE transmit, lane 0
    output reg  [31:0] pipe_tx0_data,
    output reg  [3:0]  pipe_tx0_header,
    output reg         pipe_tx0_valid,

    // PIPE transmit, lane 1
    output reg  [31:0] pipe_tx1_data,
    output reg  [3:0]  pipe_tx1_header,
    output reg         pipe_tx1_valid
);

    localparam [22:0] LFSR_SEED       = 23'h1DBFBC;
    localparam [5:0]  DATA_BLOCKS     = 6'd40;
    localparam [3:0]  HEADER_DATA     = 4'b1100;
    localparam [3:0]  HEADER_CONTROL  = 4'b0011;
    localparam [31:0] SKP_WORD        = 32'hCCCC_CCCC;

    reg [5:0]  slot_count;
    reg [1:0]  word_index;
    reg [5:0]  block_count;
    reg [22:0] lfsr;

    // Leave one cycle in 33 empty
    wire word_slot   = (slot_count != 6'd32);
    wire skp_block   = (block_count == DATA_BLOCKS);
    wire data_word   = word_slot & ~skp_block;
    wire block_first = (word_index == 2'd0);
    wire block_last  = (word_index == 2'd3);

    assign pair_take = data_word;

    // Send idle words while the FIFO is empty
    wire [31:0] lane0_plain = pair_valid ? pair_data[31:0] : 32'h0;
    wire [31:0] lane1_plain = pair_valid ? pair_data[63:32] : 32'h0;

    // Scramble both lanes. Their scramblers start together and advance
    // on the same words, so one LFSR serves both.
    wire [31:0] keystream;
    wire [22:0] lfsr_advanced;

    scrambler_lfsr u_scrambler (
        .state      (lfsr),
        .keystream  (keystream),
        .next_state (lfsr_advanced)
    );

    wire [31:0] lane0_scrambled = lane0_plain ^ keystream;
    wire [31:0] lane1_scrambled = lane1_plain ^ keystream;

    // Build the SKP ordered set, SKPEND last
    wire [31:0] skp_end_word = {1'b0, lfsr, 8'h33};
    wire [31:0] skp_set_word = block_last ? skp_end_word : SKP_WORD;

    // Pick the block header
    wire [3:0] header = ~(word_slot & block_first) ? 4'b0000 :
                        skp_block ? HEADER_CONTROL : HEADER_DATA;

    // Count slots, words and blocks
    always @(posedge clock) begin
        if (reset) begin
            slot_count <= 6'd0;
            word_index <= 2'd0;
            block_count <= 6'd0;
            lfsr <= LFSR_SEED;
        end else begin
            if (word_slot) begin
                slot_count <= slot_count + 6'd1;
            end else begin
                slot_count <= 6'd0;
            end

            if (word_slot) begin
                word_index <= word_index + 2'd1;
            end

            if (word_slot && block_last) begin
                if (skp_block) begin
                    block_count <= 6'd0;
                end else begin
                    block_count <= block_count + 6'd1;
                end
            end

            if (data_word) begin
                lfsr <= lfsr_advanced;
            end
        end
    end

    // Register the PIPE outputs
    always @(posedge clock) begin
        if (reset) begin
            pipe_tx0_valid <= 1'b0;
            pipe_tx1_valid <= 1'b0;
        end else begin
            pipe_tx0_valid <= word_slot;
            pipe_tx1_valid <= word_slot;
        end
    end

    always @(posedge clock) begin
        pipe_tx0_data <= skp_block ? skp_set_word : lane0_scrambled;
        pipe_tx1_data <= skp_block ? skp_set_word : lane1_scrambled;
        pipe_tx0_header <= header;
        pipe_tx1_header <= header;
    end

endmodule
