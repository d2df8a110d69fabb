// Port engine, transmit side

module engine_transmit (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         link_reset,
    input  wire         quiet,

    // beats from the fabric
    input  wire         beat_valid,
    input  wire [255:0] beat_data,
    input  wire         beat_header,
    input  wire         beat_last,
    input  wire [4:0]   beat_bytes,
    output wire         beat_free,
    output reg          beat_release,

    // pool writes of payload beats
    output wire         write_want,
    output wire [5:0]   write_line,
    output wire [255:0] write_data,
    input  wire         write_grant,

    // pool reads of lines to send
    output wire         read_want,
    output wire [5:0]   read_line,
    input  wire         read_grant,
    input  wire [1:0]   read_in_flight,
    input  wire         read_return,
    input  wire [255:0] read_data,

    // words to the partition
    output reg          word_valid,
    output reg  [31:0]  word_data,
    output reg  [1:0]   word_kind,
    output reg  [1:0]   word_bytes,
    input  wire         word_ready,

    output wire         pending,
    output wire         beat_held,
    output wire         busy
);

    localparam SEND_IDLE    = 2'd0;
    localparam SEND_HEADER  = 2'd1;
    localparam SEND_PAYLOAD = 2'd2;

    genvar index;

    // held beat
    wire         held_clock;
    reg          held_valid;
    reg  [255:0] held_data;
    reg          held_header;
    reg          held_last;
    reg  [4:0]   held_bytes;

    // header queue, two packets
    wire [191:0] entry_words;
    reg  [1:0]   entry_payload;
    reg  [1:0]   entry_slot;
    reg  [1:0]   entry_complete;
    reg  [5:0]   entry_lines [0:1];
    reg  [4:0]   entry_bytes [0:1];
    reg  [1:0]   queue_first;
    reg  [1:0]   queue_next;
    reg  [1:0]   slot_next;
    reg  [1:0]   slot_first;

    wire         queue_full;
    wire         slots_full;
    wire         take_header;
    wire         close_previous;
    wire         drop_beat;
    wire         write_beat;
    wire         close_packet;
    wire [5:0]   close_lines;
    wire [4:0]   close_bytes;
    wire         consume;

    // packet being assembled
    reg          in_packet;
    reg          packet_entry;
    reg          packet_slot;
    reg  [5:0]   packet_line;

    // line reader
    reg  [1:0]   reader_entry;
    reg  [4:0]   reader_line;
    wire         reader_valid;
    wire         reader_has_lines;
    wire         reader_last;
    wire [2:0]   fill_level;

    // line buffers
    wire [511:0] line_store;
    reg  [1:0]   line_next;
    reg  [1:0]   line_first;
    wire [1:0]   line_count;

    // word output
    reg  [1:0]   send_state;
    reg  [1:0]   send_header_word;
    reg  [4:0]   send_line;
    reg  [2:0]   send_word;

    wire         head_valid;
    wire         head_entry;
    wire         head_has_lines;
    wire         head_ready;
    wire [5:0]   head_lines;
    wire [4:0]   head_bytes;
    wire         send_last_line;
    wire [2:0]   send_line_words;
    wire         send_line_end;
    wire         send_packet_end;
    wire         output_load;
    wire [255:0] send_line_data;

    reg          next_valid;
    reg  [31:0]  next_data;
    reg  [1:0]   next_kind;
    reg  [1:0]   next_bytes;

    wire         take_next;
    wire         pop_entry;

    // Hold one beat from the fabric
    assign beat_free = ~held_valid;

    clock_gate u_held_gate (
        .clock_in    (clock),
        .enable      (beat_valid & ~held_valid),
        .test_enable (scan_enable),
        .clock_out   (held_clock)
    );

    always @(posedge held_clock) begin
        held_data <= beat_data;
        held_header <= beat_header;
        held_last <= beat_last;
        held_bytes <= beat_bytes;
    end

    // Sort the held beat: header to the queue, payload to the pool
    assign queue_full = (queue_first ^ queue_next) == 2'b10;
    assign slots_full = (slot_first ^ slot_next) == 2'b10;
    assign close_previous = held_valid & held_header & in_packet;
    assign take_header = held_valid & held_header & ~in_packet & ~queue_full & (held_last | ~slots_full);
    assign drop_beat = held_valid & ~held_header & (~in_packet | packet_line[5]);
    assign write_want = held_valid & ~held_header & in_packet & ~packet_line[5] & ~link_reset;
    assign write_line = {packet_slot, packet_line[4:0]};
    assign write_data = held_data;
    assign write_beat = write_grant;
    assign consume = link_reset | take_header | drop_beat | write_beat;

    // A packet ends on its last beat, or early when a header cuts it short
    assign close_packet = close_previous | (in_packet & held_valid & ~held_header & held_last & (write_beat | packet_line[5]));
    assign close_lines = close_previous ? packet_line : (packet_line[5] ? 6'd32 : packet_line + 1'b1);
    assign close_bytes = (close_previous | packet_line[5]) ? 5'd31 : held_bytes;

    always @(posedge clock) begin
        if (reset) begin
            held_valid <= 1'b0;
            beat_release <= 1'b0;
        end else begin
            beat_release <= held_valid & consume;
            if (held_valid & consume) begin
                held_valid <= 1'b0;
            end else if (beat_valid) begin
                held_valid <= 1'b1;
            end
        end
    end

    // Header queue
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_entry
            wire       entry_clock;
            reg [95:0] entry_store;

            clock_gate u_gate (
                .clock_in    (clock),
                .enable      (take_header & (queue_next[0] == index)),
                .test_enable (scan_enable),
                .clock_out   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_store <= held_data[95:0];
            end

            assign entry_words[index*96 +: 96] = entry_store;
        end
    endgenerate

    always @(posedge clock) begin
        if (take_header) begin
            entry_payload[queue_next[0]] <= ~held_last;
            entry_slot[queue_next[0]] <= slot_next[0];
        end
    end

    always @(posedge clock) begin
        if (take_header) begin
            entry_lines[queue_next[0]] <= 6'd0;
            entry_bytes[queue_next[0]] <= 5'd0;
        end else if (close_packet) begin
            entry_lines[packet_entry] <= close_lines;
            entry_bytes[packet_entry] <= close_bytes;
        end
    end

    always @(posedge clock) begin
        if (reset | link_reset) begin
            entry_complete <= 2'b00;
        end else if (take_header) begin
            entry_complete[queue_next[0]] <= held_last;
        end else if (close_packet) begin
            entry_complete[packet_entry] <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (reset | link_reset) begin
            queue_first <= 2'd0;
            queue_next <= 2'd0;
            slot_first <= 2'd0;
            slot_next <= 2'd0;
            in_packet <= 1'b0;
        end else begin
            if (take_header) begin
                queue_next <= queue_next + 1'b1;
                slot_next <= slot_next + {1'b0, ~held_last};
            end
            if (pop_entry) begin
                queue_first <= queue_first + 1'b1;
                slot_first <= slot_first + entry_payload[head_entry];
            end
            if (take_header & ~held_last) begin
                in_packet <= 1'b1;
            end else if (close_packet) begin
                in_packet <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (take_header) begin
            packet_entry <= queue_next[0];
            packet_slot <= slot_next[0];
            packet_line <= 6'd0;
        end else if (write_beat) begin
            packet_line <= packet_line + 1'b1;
        end
    end

    // Fetch lines of complete packets, at most two ahead of the output
    assign line_count = line_next - line_first;
    assign fill_level = {1'b0, line_count} + {1'b0, read_in_flight};
    assign reader_valid = (reader_entry != queue_next) & entry_complete[reader_entry[0]];
    assign reader_has_lines = entry_payload[reader_entry[0]] & (entry_lines[reader_entry[0]] != 6'd0);
    assign reader_last = ({1'b0, reader_line} + 1'b1 == entry_lines[reader_entry[0]]);
    assign read_want = reader_valid & reader_has_lines & (fill_level <= 3'd1) & ~link_reset;
    assign read_line = {entry_slot[reader_entry[0]], reader_line};

    always @(posedge clock) begin
        if (reset | link_reset) begin
            reader_entry <= 2'd0;
            reader_line <= 5'd0;
        end else if (reader_valid & ~reader_has_lines) begin
            reader_entry <= reader_entry + 1'b1;
        end else if (read_grant) begin
            if (reader_last) begin
                reader_entry <= reader_entry + 1'b1;
                reader_line <= 5'd0;
            end else begin
                reader_line <= reader_line + 1'b1;
            end
        end
    end

    generate
        for (index = 0; index < 2; index = index + 1) begin : g_line
            wire        buffer_clock;
            reg [255:0] buffer_store;

            clock_gate u_gate (
                .clock_in    (clock),
                .enable      (read_return & (line_next[0] == index)),
                .test_enable (scan_enable),
                .clock_out   (buffer_clock)
            );

            always @(posedge buffer_clock) begin
                buffer_store <= read_data;
            end

            assign line_store[index*256 +: 256] = buffer_store;
        end
    endgenerate

    always @(posedge clock) begin
        if (reset | link_reset) begin
            line_next <= 2'd0;
        end else if (read_return) begin
            line_next <= line_next + 1'b1;
        end
    end

    // Offer a packet once its first two lines are here or granted, then
    // its words without a gap. A granted line lands before the three
    // header words are out, and two lines cover a fetch while the
    // partition takes words at the link rate, as it does with its
    // transmit FIFO full.
    assign head_valid = (queue_first != queue_next);
    assign head_entry = queue_first[0];
    assign head_lines = entry_lines[head_entry];
    assign head_bytes = entry_bytes[head_entry];
    assign head_has_lines = entry_payload[head_entry] & (head_lines != 6'd0);
    assign head_ready = head_valid & entry_complete[head_entry] & ~quiet & ~link_reset
                      & (~head_has_lines | (fill_level >= ((head_lines == 6'd1) ? 3'd1 : 3'd2)));

    assign send_line_data = line_store[line_first[0]*256 +: 256];
    assign send_last_line = ({1'b0, send_line} + 1'b1 == head_lines);
    assign send_line_words = send_last_line ? head_bytes[4:2] : 3'd7;
    assign send_line_end = (send_word == send_line_words);
    assign send_packet_end = send_last_line & send_line_end;

    always @(*) begin
        next_valid = 1'b0;
        next_data = entry_words[head_entry*96 +: 32];
        next_kind = 2'd0;
        next_bytes = 2'd3;
        case (send_state)
            SEND_IDLE: begin
                next_valid = head_ready;
            end
            SEND_HEADER: begin
                next_valid = 1'b1;
                next_data = entry_words[head_entry*96 + send_header_word*32 +: 32];
            end
            default: begin
                next_valid = (line_count != 2'd0);
                next_data = send_line_data[send_word*32 +: 32];
                next_kind = send_packet_end ? 2'd2 : 2'd1;
                next_bytes = send_packet_end ? head_bytes[1:0] : 2'd3;
            end
        endcase
    end

    assign output_load = ~word_valid | word_ready;
    assign take_next = output_load & next_valid;
    assign pop_entry = take_next & (((send_state == SEND_HEADER) & (send_header_word == 2'd2) & ~head_has_lines)
                                    | ((send_state == SEND_PAYLOAD) & send_packet_end));

    always @(posedge clock) begin
        if (reset | link_reset) begin
            word_valid <= 1'b0;
        end else if (output_load) begin
            word_valid <= next_valid;
        end
    end

    always @(posedge clock) begin
        if (take_next) begin
            word_data <= next_data;
            word_kind <= next_kind;
            word_bytes <= next_bytes;
        end
    end

    always @(posedge clock) begin
        if (reset | link_reset) begin
            send_state <= SEND_IDLE;
            send_header_word <= 2'd0;
            send_line <= 5'd0;
            send_word <= 3'd0;
            line_first <= 2'd0;
        end else if (take_next) begin
            case (send_state)
                SEND_IDLE: begin
                    send_state <= SEND_HEADER;
                    send_header_word <= 2'd1;
                end
                SEND_HEADER: begin
                    send_header_word <= send_header_word + 1'b1;
                    send_line <= 5'd0;
                    send_word <= 3'd0;
                    if (send_header_word == 2'd2) begin
                        send_state <= head_has_lines ? SEND_PAYLOAD : SEND_IDLE;
                    end
                end
                default: begin
                    send_word <= send_word + 1'b1;
                    if (send_line_end) begin
                        send_word <= 3'd0;
                        send_line <= send_line + 1'b1;
                        line_first <= line_first + 1'b1;
                    end
                    if (send_packet_end) begin
                        send_state <= SEND_IDLE;
                    end
                end
            endcase
        end
    end

    assign beat_held = held_valid | beat_release;
    assign pending = held_valid | head_valid | in_packet | word_valid;
    assign busy = pending | beat_release | (line_count != 2'd0) | (read_in_flight != 2'd0);

endmodule
