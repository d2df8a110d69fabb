// Port engine, transmit side

module engine_transmit (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         link_reset,
    input  wire         quiet,

    // beat in the fabric input register, passed on for this port
    input  wire         beat_valid,
    input  wire         beat_header,
    input  wire         beat_last,
    input  wire [4:0]   beat_bytes,
    output wire         header_room,
    output wire         payload_room,
    output wire         packet_open,
    output wire         accept,

    // pool write of the beat, made by the fabric link
    output wire         beat_write,
    output wire [5:0]   beat_line,

    // pool reads of lines to send
    output wire         read_want,
    output wire         read_urgent,
    output wire [5:0]   read_line,
    input  wire         read_grant,
    input  wire         read_return,
    input  wire [255:0] read_data,

    // words to the partition
    output reg          word_valid,
    output reg  [31:0]  word_data,
    output reg  [1:0]   word_kind,
    output reg  [1:0]   word_bytes,
    input  wire         word_ready,

    output wire         pending,
    output wire         busy
);

    localparam SEND_IDLE    = 2'd0;
    localparam SEND_HEADER  = 2'd1;
    localparam SEND_PAYLOAD = 2'd2;

    genvar index;

    // The port's transmit area is a ring of 64 lines: each packet takes a
    // line for its header beat, then a line for each payload beat
    reg  [6:0]   write_pointer;
    reg  [6:0]   read_pointer;
    reg  [6:0]   lines_used;

    // packet queue, four entries
    reg  [3:0]   entry_used;
    reg  [3:0]   entry_complete;
    reg  [5:0]   entry_lines [0:3];
    reg  [4:0]   entry_bytes [0:3];
    reg  [3:0]   queue_first;
    reg  [3:0]   queue_next;
    reg  [2:0]   entries_used;

    wire         take_header;
    wire         take_payload;
    wire         close_previous;
    wire         close_packet;
    wire [5:0]   close_lines;
    wire [4:0]   close_bytes;
    wire         open_next;

    // packet being assembled
    reg          in_packet;
    reg  [3:0]   packet_entry;
    reg  [5:0]   packet_lines;
    wire         packet_full;

    // line reader
    reg  [3:0]   reader_entry;
    reg  [5:0]   reader_count;
    wire [5:0]   reader_lines;
    wire         reader_valid;
    wire         reader_last;
    wire [1:0]   fill_level;

    // line buffers: the next line from the pool, and the line being sent
    wire         next_clock;
    wire         current_clock;
    reg  [255:0] line_next;
    reg  [255:0] line_current_n;
    reg          next_full;
    reg          current_full;
    wire         current_free;
    wire         line_copy;
    wire [255:0] line_words;

    // word output
    reg  [1:0]   send_state;
    reg  [5:0]   send_lines_left;
    reg  [4:0]   send_bytes;
    reg  [2:0]   send_word;

    wire         head_valid;
    wire         head_complete;
    wire         head_has_lines;
    wire         head_ready;
    wire         send_has_lines;
    wire [5:0]   head_lines;
    wire [4:0]   head_bytes;
    wire         send_last_line;
    wire [2:0]   send_line_words;
    wire         send_line_end;
    wire         send_packet_end;
    wire         header_end;
    wire         output_load;
    wire         next_valid;
    wire [1:0]   next_kind;
    wire [1:0]   next_bytes;
    wire         take_next;
    wire         pop_entry;

    // Take the beat: a header opens a packet, payload beats follow it, and
    // each takes the next line of the ring. The fabric link passes a beat
    // only where it finds room. Payload past 32 lines is dropped.
    assign header_room = ~(&entry_used) & ~lines_used[6];
    assign packet_full = (packet_lines == 6'd33);
    assign payload_room = in_packet & (packet_full | ~lines_used[6]);
    assign packet_open = in_packet;
    assign take_header = beat_valid & beat_header;
    assign take_payload = beat_valid & ~beat_header & in_packet & ~packet_full;
    assign close_previous = take_header & in_packet;
    assign beat_write = take_header | take_payload;
    assign beat_line = write_pointer[5:0];

    // A packet ends on its last beat, or early when a header cuts it short
    assign close_packet = close_previous | (beat_valid & ~beat_header & in_packet & beat_last);
    assign close_lines = packet_lines + {5'd0, take_payload};
    assign close_bytes = (close_previous | packet_full) ? 5'd31 : beat_bytes;

    // Promise room for the next beat presented against the ready bit. The
    // fabric may have presented two more unseen here, so the promise covers
    // three beats: three lines, and three entries, or two while a packet is
    // open, since its next beat cannot be a header unless it is its last.
    // Lines and entries freed this cycle count from the next.
    assign open_next = take_header ? ~beat_last : (in_packet & ~close_packet);
    assign accept = ((lines_used + {6'd0, beat_write}) <= 7'd61)
                  & ((entries_used + {2'd0, take_header}) <= (open_next ? 3'd2 : 3'd1));

    always @(posedge clock) begin
        if (reset | link_reset) begin
            lines_used <= 7'd0;
            entries_used <= 3'd0;
        end else begin
            lines_used <= lines_used + {6'd0, beat_write} - {6'd0, read_grant};
            entries_used <= entries_used + {2'd0, take_header} - {2'd0, pop_entry};
        end
    end

    // Packet queue entries
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_entry
            wire opened;
            wire closed;

            assign opened = take_header & queue_next[index];
            assign closed = close_packet & packet_entry[index];

            always @(posedge clock) begin
                if (opened) begin
                    entry_lines[index] <= 6'd1;
                    entry_bytes[index] <= 5'd0;
                end else if (closed) begin
                    entry_lines[index] <= close_lines;
                    entry_bytes[index] <= close_bytes;
                end
            end

            always @(posedge clock) begin
                if (reset | link_reset) begin
                    entry_used[index] <= 1'b0;
                    entry_complete[index] <= 1'b0;
                end else begin
                    if (opened) begin
                        entry_used[index] <= 1'b1;
                    end else if (pop_entry & queue_first[index]) begin
                        entry_used[index] <= 1'b0;
                    end
                    if (opened) begin
                        entry_complete[index] <= beat_last;
                    end else if (closed) begin
                        entry_complete[index] <= 1'b1;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clock) begin
        if (reset | link_reset) begin
            queue_first <= 4'b0001;
            queue_next <= 4'b0001;
            in_packet <= 1'b0;
            write_pointer <= 7'd0;
        end else begin
            if (take_header) begin
                queue_next <= {queue_next[2:0], queue_next[3]};
            end
            if (pop_entry) begin
                queue_first <= {queue_first[2:0], queue_first[3]};
            end
            if (take_header) begin
                in_packet <= ~beat_last;
            end else if (close_packet) begin
                in_packet <= 1'b0;
            end
            if (beat_write) begin
                write_pointer <= write_pointer + 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (take_header) begin
            packet_entry <= queue_next;
            packet_lines <= 6'd1;
        end else if (take_payload) begin
            packet_lines <= packet_lines + 1'b1;
        end
    end

    // Fetch the lines of complete packets in ring order, at most two ahead
    // of the output
    assign fill_level = {1'b0, next_full} + {1'b0, current_full} + {1'b0, read_return};
    assign reader_lines = ({6{reader_entry[0]}} & entry_lines[0])
                        | ({6{reader_entry[1]}} & entry_lines[1])
                        | ({6{reader_entry[2]}} & entry_lines[2])
                        | ({6{reader_entry[3]}} & entry_lines[3]);
    assign reader_valid = |(reader_entry & entry_used & entry_complete);
    assign reader_last = (reader_count + 1'b1 == reader_lines);
    assign read_want = reader_valid & (fill_level <= 2'd1) & ~link_reset;
    assign read_line = read_pointer[5:0];
    assign read_urgent = ~next_full & ~read_return
                       & (~current_full | (send_state == SEND_IDLE) | ((send_state == SEND_PAYLOAD) & send_word[2]));

    always @(posedge clock) begin
        if (reset | link_reset) begin
            reader_entry <= 4'b0001;
            reader_count <= 6'd0;
            read_pointer <= 7'd0;
        end else if (read_grant) begin
            read_pointer <= read_pointer + 1'b1;
            if (reader_last) begin
                reader_entry <= {reader_entry[2:0], reader_entry[3]};
                reader_count <= 6'd0;
            end else begin
                reader_count <= reader_count + 1'b1;
            end
        end
    end

    // Take the line into the next buffer, and move it on to the current
    // buffer as that one empties. The current buffer holds its line
    // inverted, so the copy needs no inverters.
    assign current_free = ~current_full | (take_next & (header_end | ((send_state == SEND_PAYLOAD) & send_line_end)));
    assign line_copy = next_full & current_free;

    clock_gate u_next_gate (
        .clock_in    (clock),
        .enable      (read_return),
        .test_enable (scan_enable),
        .clock_out   (next_clock)
    );

    clock_gate u_current_gate (
        .clock_in    (clock),
        .enable      (line_copy),
        .test_enable (scan_enable),
        .clock_out   (current_clock)
    );

    always @(posedge next_clock) begin
        line_next <= read_data;
    end

    always @(posedge current_clock) begin
        line_current_n <= ~line_next;
    end

    assign line_words = ~line_current_n;

    always @(posedge clock) begin
        if (reset | link_reset) begin
            next_full <= 1'b0;
            current_full <= 1'b0;
        end else begin
            next_full <= read_return | (next_full & ~line_copy);
            current_full <= line_copy | (current_full & ~current_free);
        end
    end

    // Offer a packet once its header line is here and its first payload
    // line is here or granted, then its words without a gap. Two lines cover
    // a fetch while the partition takes words at the link rate, as it does
    // with its transmit FIFO full.
    assign head_valid = |(queue_first & entry_used);
    assign head_complete = |(queue_first & entry_complete);
    assign head_lines = ({6{queue_first[0]}} & entry_lines[0])
                      | ({6{queue_first[1]}} & entry_lines[1])
                      | ({6{queue_first[2]}} & entry_lines[2])
                      | ({6{queue_first[3]}} & entry_lines[3]);
    assign head_bytes = ({5{queue_first[0]}} & entry_bytes[0])
                      | ({5{queue_first[1]}} & entry_bytes[1])
                      | ({5{queue_first[2]}} & entry_bytes[2])
                      | ({5{queue_first[3]}} & entry_bytes[3]);
    assign head_has_lines = (head_lines != 6'd1);
    assign head_ready = head_valid & head_complete & current_full & ~quiet & ~link_reset
                      & (~head_has_lines | next_full | read_return);

    // The packet's line count and last bytes are copied when it starts
    assign send_has_lines = (send_lines_left != 6'd0);
    assign send_last_line = (send_lines_left == 6'd1);
    assign send_line_words = send_last_line ? send_bytes[4:2] : 3'd7;
    assign send_line_end = (send_word == send_line_words);
    assign send_packet_end = send_last_line & send_line_end;
    assign header_end = (send_state == SEND_HEADER) & (send_word == 3'd2);

    // Header words are words 0 to 2 of the packet's first line
    assign next_valid = (send_state == SEND_IDLE) ? head_ready : current_full;
    assign next_kind = (send_state != SEND_PAYLOAD) ? 2'd0 : (send_packet_end ? 2'd2 : 2'd1);
    assign next_bytes = ((send_state == SEND_PAYLOAD) & send_packet_end) ? send_bytes[1:0] : 2'd3;

    assign output_load = ~word_valid | word_ready;
    assign take_next = output_load & next_valid;
    assign pop_entry = take_next & ((header_end & ~send_has_lines) | ((send_state == SEND_PAYLOAD) & send_packet_end));

    always @(posedge clock) begin
        if (reset | link_reset) begin
            word_valid <= 1'b0;
        end else if (output_load) begin
            word_valid <= next_valid;
        end
    end

    always @(posedge clock) begin
        if (take_next) begin
            word_data <= line_words[send_word*32 +: 32];
            word_kind <= next_kind;
            word_bytes <= next_bytes;
        end
    end

    always @(posedge clock) begin
        if (take_next & (send_state == SEND_IDLE)) begin
            send_bytes <= head_bytes;
        end
    end

    always @(posedge clock) begin
        if (reset | link_reset) begin
            send_state <= SEND_IDLE;
            send_lines_left <= 6'd0;
            send_word <= 3'd0;
        end else if (take_next) begin
            case (send_state)
                SEND_IDLE: begin
                    send_state <= SEND_HEADER;
                    send_lines_left <= head_lines - 1'b1;
                    send_word <= 3'd1;
                end
                SEND_HEADER: begin
                    send_word <= send_word + 1'b1;
                    if (header_end) begin
                        send_word <= 3'd0;
                        send_state <= send_has_lines ? SEND_PAYLOAD : SEND_IDLE;
                    end
                end
                default: begin
                    send_word <= send_word + 1'b1;
                    if (send_line_end) begin
                        send_word <= 3'd0;
                        send_lines_left <= send_lines_left - 1'b1;
                    end
                    if (send_packet_end) begin
                        send_state <= SEND_IDLE;
                    end
                end
            endcase
        end
    end

    assign pending = head_valid | in_packet | word_valid;
    assign busy = pending | next_full | current_full | read_return;

endmodule
