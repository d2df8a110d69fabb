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

    wire [15:0]  word_arrival;
    wire [511:0] staged;
    wire [3:0]   entry_request;
    wire [3:0]   read_waiting;
    wire [15:0]  word_clear;
    wire [1:0]   read_head;
    wire         read_head_valid;
    wire         read_push;
    wire         read_pop;

    reg  [15:0]  present;
    wire [2:0]   read_slot;
    reg  [7:0]   read_queue;
    reg  [2:0]   read_count;
    reg  [1:0]   chosen_entry;
    reg          request_pending;
    reg  [1:0]   request_entry;
    wire [3:0]   request_clear;
    wire [3:0]   request_candidate;

    // Decode the arriving word
    assign word_arrival = write_valid ? (16'd1 << {write_entry, write_word}) : 16'd0;

    // One staging word a retry entry word, each behind its own gate
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_word
            wire       word_clock;
            reg [31:0] word_data;

            clock_gate u_gate (
                .clock_in    (clock),
                .enable      (word_arrival[slot]),
                .test_enable (scan_enable),
                .clock_out   (word_clock)
            );

            always @(posedge word_clock) begin
                word_data <= write_data;
            end

            assign staged[slot*32 +: 32] = word_data;
        end

        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            assign read_waiting[slot] = read_head_valid & (read_head == slot);

            // Write once the last word is in, or when a read waits for it
            assign entry_request[slot] = (|present[slot*4 +: 4]) & (present[slot*4+3] | read_waiting[slot]);
        end
    endgenerate

    // Register the next write, lowest entry first; the entry just written
    // sits out a cycle
    assign request_clear = store_write_grant ? (4'd1 << request_entry) : 4'd0;
    assign request_candidate = entry_request & ~request_clear;

    always @(*) begin
        if (request_candidate[0]) begin
            chosen_entry = 2'd0;
        end else if (request_candidate[1]) begin
            chosen_entry = 2'd1;
        end else if (request_candidate[2]) begin
            chosen_entry = 2'd2;
        end else begin
            chosen_entry = 2'd3;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            request_pending <= 1'b0;
            request_entry <= 2'd0;
        end else begin
            request_pending <= |request_candidate;
            request_entry <= chosen_entry;
        end
    end

    assign store_write_request = request_pending;
    assign store_write_entry = request_entry;
    assign store_write_words = present[request_entry*4 +: 4];
    assign store_write_data = staged[request_entry*128 +: 128];

    // A word that arrives with the grant stays pending
    assign word_clear = store_write_grant ? (16'hF << {request_entry, 2'b00}) : 16'd0;

    always @(posedge clock) begin
        if (reset) begin
            present <= 16'd0;
        end else begin
            present <= (present & ~word_clear) | word_arrival;
        end
    end

    // Read requests in order, the oldest in slot 0; a read waits for its
    // entry's staged words
    assign read_head = read_queue[1:0];
    assign read_head_valid = (read_count != 3'd0);
    assign store_read_request = read_head_valid & ~(|present[read_head*4 +: 4]);
    assign store_read_entry = read_head;
    assign read_push = read_valid & (read_count != 3'd4);
    assign read_pop = store_read_grant;
    assign read_slot = read_count - read_pop;

    always @(posedge clock) begin
        if (read_pop) begin
            read_queue <= {2'b00, read_queue[7:2]};
        end
        if (read_push) begin
            read_queue[read_slot*2 +: 2] <= read_entry;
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
