// Retry entry staging for one port

module retry_staging (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,

    // words and reads from the port's tracker
    input  wire         write_valid,
    input  wire [1:0]   write_entry,
    input  wire [1:0]   write_word,
    input  wire [31:0]  write_data,
    input  wire         read_valid,
    input  wire [1:0]   read_entry,

    // store write port
    output wire         store_write_request,
    output wire [1:0]   store_write_entry,
    output wire [3:0]   store_write_words,
    output wire [127:0] store_write_data,
    input  wire         store_write_grant,

    // store read port
    output wire         store_read_request,
    output wire [1:0]   store_read_entry,
    input  wire         store_read_grant
);

    genvar slot;
    genvar word;

    wire [11:0]  word_arrival;
    wire [383:0] staged;
    wire [2:0]   slot_valid;
    wire [2:0]   slot_complete;
    wire [2:0]   slot_match;
    wire [2:0]   slot_requested;
    wire [2:0]   slot_abandoned;
    wire [2:0]   slot_free;
    wire [2:0]   slot_allocate;
    wire [2:0]   slot_write;
    wire [2:0]   slot_granted;
    wire [2:0]   slot_request;
    wire [2:0]   read_waiting;
    wire         header_start;
    wire [1:0]   read_head;
    wire         read_head_valid;
    wire         read_push;
    wire         read_pop;

    reg  [11:0]  present;
    reg  [5:0]   slot_entry;
    reg          slot0_before_slot1;
    reg          slot0_before_slot2;
    reg          slot1_before_slot2;
    wire [2:0]   read_position;
    reg  [7:0]   read_queue;
    reg  [2:0]   read_count;
    reg  [1:0]   chosen_slot;
    reg          request_pending;
    reg  [1:0]   request_slot;
    reg  [1:0]   write_entry_out;
    reg  [3:0]   write_words_out;
    reg  [127:0] write_data_out;

    // Decode each slot's state
    assign header_start = write_valid & (write_word == 2'd0);

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            assign slot_valid[slot] = |present[slot*4 +: 4];
            assign slot_complete[slot] = present[slot*4+3];
            assign slot_match[slot] = slot_valid[slot] & (slot_entry[slot*2 +: 2] == write_entry);
            assign read_waiting[slot] = read_head_valid & slot_valid[slot] & (slot_entry[slot*2 +: 2] == read_head);
            assign slot_granted[slot] = store_write_grant & (request_slot == slot);
            assign slot_requested[slot] = (request_pending & (request_slot == slot)) | read_waiting[slot];

            // Free a gathering slot that a new header overtakes. Its header
            // was cut off by a link reset, and the tracker writes that entry
            // again before a replay can read it.
            assign slot_abandoned[slot] = header_start & slot_valid[slot] & ~slot_complete[slot] & ~slot_match[slot] & ~slot_requested[slot];
            assign slot_free[slot] = ~slot_valid[slot] | slot_abandoned[slot];

            // Write once the last word is in, or when a read waits for it;
            // the slot just written sits out a cycle
            assign slot_request[slot] = slot_valid[slot] & (slot_complete[slot] | read_waiting[slot]) & ~slot_granted[slot];
        end
    endgenerate

    // Take the slot that holds the entry, else the first free one
    assign slot_allocate[0] = write_valid & ~(|slot_match) & slot_free[0];
    assign slot_allocate[1] = write_valid & ~(|slot_match) & ~slot_free[0] & slot_free[1];
    assign slot_allocate[2] = write_valid & ~(|slot_match) & ~slot_free[0] & ~slot_free[1] & slot_free[2];
    assign slot_write = ({3{write_valid}} & slot_match) | slot_allocate;

    // Stage each slot word behind its own gate
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_staged
            for (word = 0; word < 4; word = word + 1) begin : g_word
                wire       word_clock;
                reg [31:0] word_data;

                assign word_arrival[slot*4+word] = slot_write[slot] & (write_word == word);

                clock_gate u_gate (
                    .clock_in    (clock),
                    .enable      (word_arrival[slot*4+word]),
                    .test_enable (scan_enable),
                    .clock_out   (word_clock)
                );

                always @(posedge word_clock) begin
                    word_data <= write_data;
                end

                assign staged[(slot*4+word)*32 +: 32] = word_data;
            end
        end
    endgenerate

    // Tag each slot at allocation; the new slot is the youngest
    always @(posedge clock) begin
        if (reset) begin
            slot_entry <= 6'd0;
            slot0_before_slot1 <= 1'b1;
            slot0_before_slot2 <= 1'b1;
            slot1_before_slot2 <= 1'b1;
        end else begin
            if (slot_allocate[0]) begin
                slot_entry[1:0] <= write_entry;
                slot0_before_slot1 <= 1'b0;
                slot0_before_slot2 <= 1'b0;
            end
            if (slot_allocate[1]) begin
                slot_entry[3:2] <= write_entry;
                slot0_before_slot1 <= 1'b1;
                slot1_before_slot2 <= 1'b0;
            end
            if (slot_allocate[2]) begin
                slot_entry[5:4] <= write_entry;
                slot0_before_slot2 <= 1'b1;
                slot1_before_slot2 <= 1'b1;
            end
        end
    end

    // Register the next write, oldest slot first
    always @(*) begin
        if (slot_request[0] & (~slot_request[1] | slot0_before_slot1) & (~slot_request[2] | slot0_before_slot2)) begin
            chosen_slot = 2'd0;
        end else if (slot_request[1] & (~slot_request[2] | slot1_before_slot2)) begin
            chosen_slot = 2'd1;
        end else begin
            chosen_slot = 2'd2;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            request_pending <= 1'b0;
            request_slot <= 2'd0;
        end else begin
            request_pending <= |slot_request;
            request_slot <= chosen_slot;
        end
    end

    assign store_write_request = request_pending;

    // Present the registered slot; the slot number never reaches 3
    always @(*) begin
        case (request_slot)
            2'd0: begin
                write_entry_out = slot_entry[1:0];
                write_words_out = present[3:0];
                write_data_out = staged[127:0];
            end
            2'd1: begin
                write_entry_out = slot_entry[3:2];
                write_words_out = present[7:4];
                write_data_out = staged[255:128];
            end
            default: begin
                write_entry_out = slot_entry[5:4];
                write_words_out = present[11:8];
                write_data_out = staged[383:256];
            end
        endcase
    end

    assign store_write_entry = write_entry_out;
    assign store_write_words = write_words_out;
    assign store_write_data = write_data_out;

    // A word that arrives with the grant stays pending
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_present
            always @(posedge clock) begin
                if (reset) begin
                    present[slot*4 +: 4] <= 4'd0;
                end else begin
                    present[slot*4 +: 4] <= (present[slot*4 +: 4] & ~{4{slot_granted[slot] | slot_abandoned[slot]}}) | word_arrival[slot*4 +: 4];
                end
            end
        end
    endgenerate

    // Check that every word finds its entry's slot or a free one
    always @(posedge clock) begin
        if (!reset && write_valid) begin
            assert (|(slot_match | slot_free));
        end
    end

    // Queue reads in order, the oldest in the low bits; a read waits for
    // its entry's staged words
    assign read_head = read_queue[1:0];
    assign read_head_valid = (read_count != 3'd0);
    assign store_read_request = read_head_valid & ~(|read_waiting);
    assign store_read_entry = read_head;
    assign read_push = read_valid & (read_count != 3'd4);
    assign read_pop = store_read_grant;
    assign read_position = read_count - read_pop;

    always @(posedge clock) begin
        if (read_pop) begin
            read_queue <= {2'b00, read_queue[7:2]};
        end
        if (read_push) begin
            read_queue[read_position*2 +: 2] <= read_entry;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            read_count <= 3'd0;
        end else begin
            read_count <= read_count + read_push - read_pop;
        end
    end

endmodule
