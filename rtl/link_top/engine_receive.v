// Port engine, receive side

module engine_receive #(
    parameter [2:0] PORT = 3'd0
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         link_reset,

    // received words
    input  wire         word_valid,
    input  wire [31:0]  word_data,
    input  wire [1:0]   word_kind,
    input  wire [1:0]   word_bytes,
    input  wire         word_error,

    // pool writes of gathered lines
    output wire         write_want,
    output wire [5:0]   write_line,
    input  wire         write_grant,
    output wire [255:0] write_data,

    // received header store
    output wire         header_write_request,
    output wire [3:0]   header_write_entry,
    output wire [127:0] header_write_data,
    input  wire         header_write_grant,

    // delivery to the fabric, one beat a request; the fabric link reads
    // the header and lines itself
    output reg          deliver_request,
    output wire         deliver_header,
    output wire [3:0]   deliver_entry,
    output wire [3:0]   deliver_row,
    output wire [3:0]   deliver_pair,
    output reg          deliver_last,
    output reg  [4:0]   deliver_bytes,
    output reg          deliver_error,
    input  wire         deliver_grant,
    input  wire         deliver_done,

    // credit return
    input  wire         credit_hold,
    output reg          credit_valid,
    output reg          credit_class,
    output wire         credit_owed,

    output wire         busy
);

    genvar slot;

    // word decode
    wire         word_taken;
    wire         header_word;
    wire         payload_word;
    wire         last_word;
    wire         abort_word;

    // header queue
    wire [383:0] queue_data;
    wire [11:0]  queue_word_enable;
    wire         queue_full;
    wire         header_blocked;
    wire         header_complete;
    wire [31:0]  header_first_word;
    wire         header_class;
    wire         header_expects_payload;
    wire         header_allocate;
    wire [3:0]   queue_first_entry;

    reg  [1:0]   header_word_count;
    reg          header_lost;
    reg  [2:0]   queue_first;
    reg  [1:0]   queue_next;
    reg  [1:0]   queue_count;
    reg  [3:0]   queue_entry [0:2];

    // header entries and payload slots
    reg  [4:0]   allocate_pointer;
    reg  [4:0]   head_pointer;
    reg  [15:0]  entry_class;
    reg  [1:0]   slot_allocate;
    reg  [1:0]   slot_head;
    reg  [1:0]   slot_done;
    reg  [5:0]   slot_lines [0:1];
    reg  [5:0]   slot_written [0:1];
    reg  [4:0]   slot_bytes [0:1];
    reg  [1:0]   slot_error;
    reg  [3:0]   held_plain;
    reg  [1:0]   held_data;

    // payload gathering
    wire [7:0]   line_word_enable;
    wire [255:0] line_gather;
    wire         line_copy;
    wire         line_blocked;
    wire         payload_accept;
    wire         line_complete;
    wire         payload_active;
    wire         copy_clock;

    reg          in_payload;
    reg          payload_drop;
    reg          payload_lost;
    reg          payload_slot;
    reg  [5:0]   line_index;
    reg  [2:0]   word_index;
    reg          line_full;
    reg          write_pending;
    reg  [5:0]   address_full;
    reg  [5:0]   address_write;
    reg  [255:0] line_write_n;

    // completion and delivery
    wire         head_class;
    wire         head_slot;
    wire         head_stored;
    wire         head_present;
    wire         head_complete;
    wire         head_cut;
    wire [5:0]   head_lines;
    wire [5:0]   head_written;
    wire [5:0]   line_after;
    wire         offer_header;
    wire         offer_line;
    wire         offer_last;
    wire [1:0]   offer_pair;
    wire         rollback;
    wire         free_plain;
    wire         free_data;
    wire         allocate_plain;
    wire         allocate_data;
    wire [3:0]   held_plain_next;
    wire [1:0]   held_data_next;
    wire         credit_send;
    wire         send_plain;
    wire         send_data;

    reg          header_sent;
    reg  [5:0]   lines_sent;
    reg          cut_seen;
    reg  [3:0]   owed_plain;
    reg  [1:0]   owed_data;

    // Decode the word; nothing is taken during link reset
    assign word_taken = word_valid & ~link_reset;
    assign header_word = word_taken & (word_kind == 2'd0);
    assign payload_word = word_taken & ((word_kind == 2'd1) | (word_kind == 2'd2));
    assign last_word = word_taken & (word_kind == 2'd2);
    assign abort_word = word_taken & (word_kind == 2'd3);

    // Gather header words straight into the queue's free slot
    assign queue_full = (queue_count == 2'd3);
    assign header_blocked = queue_full | ((header_word_count != 2'd0) & header_lost);
    assign queue_word_enable = (header_word & ~header_blocked) ? (12'd1 << {queue_next, header_word_count}) : 12'd0;

    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : g_queue_word
            wire       word_clock;
            reg [31:0] word_store;

            clock_gate u_gate (
                .clock_in    (clock),
                .enable      (queue_word_enable[slot]),
                .test_enable (scan_enable),
                .clock_out   (word_clock)
            );

            always @(posedge word_clock) begin
                word_store <= word_data;
            end

            assign queue_data[slot*32 +: 32] = word_store;
        end
    endgenerate

    // Classify the header on its last word
    assign header_complete = header_word & (header_word_count == 2'd3) & ~header_blocked;
    assign header_first_word = queue_data[queue_next*128 +: 32];
    assign header_class = (header_first_word[4:0] == 5'b01000) & (|header_first_word[31:16]);
    assign header_expects_payload = header_class & ~word_data[19];
    assign header_allocate = header_complete & (header_class ? (held_data != 2'd2) : (held_plain != 4'd14));
    assign allocate_plain = header_allocate & ~header_class;
    assign allocate_data = header_allocate & header_class;

    always @(posedge clock) begin
        if (reset | link_reset) begin
            header_word_count <= 2'd0;
            header_lost <= 1'b0;
        end else if (header_word) begin
            header_word_count <= header_word_count + 1'b1;
            header_lost <= header_blocked;
        end
    end

    // Header queue toward the store; the oldest slot is held one-hot
    assign queue_first_entry = ({4{queue_first[0]}} & queue_entry[0])
                             | ({4{queue_first[1]}} & queue_entry[1])
                             | ({4{queue_first[2]}} & queue_entry[2]);
    assign header_write_request = (queue_count != 2'd0);
    assign header_write_entry = queue_first_entry;
    assign header_write_data = ({128{queue_first[0]}} & queue_data[127:0])
                             | ({128{queue_first[1]}} & queue_data[255:128])
                             | ({128{queue_first[2]}} & queue_data[383:256]);

    always @(posedge clock) begin
        if (header_allocate) begin
            queue_entry[queue_next] <= allocate_pointer[3:0];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            queue_first <= 3'b001;
            queue_next <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (header_allocate) begin
                queue_next <= (queue_next == 2'd2) ? 2'd0 : queue_next + 1'b1;
            end
            if (header_write_grant) begin
                queue_first <= {queue_first[1:0], queue_first[2]};
            end
            queue_count <= queue_count + header_allocate - header_write_grant;
        end
    end

    // Gather payload words into a line, then copy the line to the write
    // buffer, where it waits for the pool while the next line gathers
    assign payload_active = payload_word & in_payload;
    assign line_copy = line_full & (~write_pending | write_grant);
    assign line_blocked = line_full & ~line_copy;
    assign payload_accept = payload_active & ~line_blocked & ~line_index[5];
    assign line_complete = payload_accept & ((word_index == 3'd7) | last_word);
    assign line_word_enable = payload_accept ? (8'd1 << word_index) : 8'd0;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_line_word
            wire       word_clock;
            reg [31:0] word_store;

            clock_gate u_gate (
                .clock_in    (clock),
                .enable      (line_word_enable[slot]),
                .test_enable (scan_enable),
                .clock_out   (word_clock)
            );

            always @(posedge word_clock) begin
                word_store <= word_data;
            end

            assign line_gather[slot*32 +: 32] = word_store;
        end
    endgenerate

    // The write buffer holds its line inverted, so the copy from the
    // gathering words' inverted outputs needs no inverters
    clock_gate u_copy_gate (
        .clock_in    (clock),
        .enable      (line_copy),
        .test_enable (scan_enable),
        .clock_out   (copy_clock)
    );

    always @(posedge copy_clock) begin
        line_write_n <= ~line_gather;
    end

    assign write_data = ~line_write_n;

    // Track the payload of the packet being received
    assign rollback = link_reset & in_payload;

    always @(posedge clock) begin
        if (reset | link_reset) begin
            in_payload <= 1'b0;
            payload_drop <= 1'b0;
            word_index <= 3'd0;
        end else if (header_complete) begin
            in_payload <= header_expects_payload & header_allocate;
            payload_drop <= header_expects_payload & ~header_allocate;
            word_index <= 3'd0;
        end else if (in_payload & (last_word | abort_word)) begin
            in_payload <= 1'b0;
            word_index <= 3'd0;
        end else if (payload_drop & (last_word | abort_word)) begin
            payload_drop <= 1'b0;
        end else if (payload_accept) begin
            word_index <= word_index + 1'b1;
        end
    end

    always @(posedge clock) begin
        if (allocate_data) begin
            payload_slot <= slot_allocate[0];
            line_index <= 6'd0;
        end else if (line_complete) begin
            line_index <= line_index + 1'b1;
        end
    end

    // A word that finds its line buffer still waiting for the pool is lost
    always @(posedge clock) begin
        if (allocate_data) begin
            payload_lost <= 1'b0;
        end else if (payload_active & line_blocked) begin
            payload_lost <= 1'b1;
        end
    end

    // Lines wait for the copy, then for their pool write
    assign write_want = write_pending;
    assign write_line = address_write;

    always @(posedge clock) begin
        if (line_complete) begin
            address_full <= {payload_slot, line_index[4:0]};
        end
        if (line_copy) begin
            address_write <= address_full;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            line_full <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            line_full <= line_complete | (line_full & ~line_copy);
            write_pending <= line_copy | (write_pending & ~write_grant);
        end
    end

    // Record each packet's payload in its slot
    always @(posedge clock) begin
        if (reset) begin
            slot_done <= 2'b00;
            slot_error <= 2'b00;
        end else if (allocate_data) begin
            slot_done[slot_allocate[0]] <= ~header_expects_payload;
            slot_error[slot_allocate[0]] <= 1'b0;
        end else if (in_payload & last_word) begin
            slot_done[payload_slot] <= 1'b1;
            slot_error[payload_slot] <= word_error | payload_lost | line_index[5] | line_blocked;
        end else if (in_payload & abort_word) begin
            slot_done[payload_slot] <= 1'b1;
            slot_error[payload_slot] <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (allocate_data) begin
            slot_lines[slot_allocate[0]] <= 6'd0;
            slot_bytes[slot_allocate[0]] <= 5'd0;
        end else if (in_payload & last_word & line_index[5]) begin
            slot_lines[payload_slot] <= 6'd32;
            slot_bytes[payload_slot] <= 5'd31;
        end else if (in_payload & last_word) begin
            slot_lines[payload_slot] <= line_index + 1'b1;
            slot_bytes[payload_slot] <= {word_index, word_bytes};
        end else if (in_payload & abort_word) begin
            slot_lines[payload_slot] <= line_index;
            slot_bytes[payload_slot] <= 5'd31;
        end
    end

    // Count the lines of each slot that are in the pool
    always @(posedge clock) begin
        if (allocate_data) begin
            slot_written[slot_allocate[0]] <= 6'd0;
        end
        if (write_grant) begin
            slot_written[address_write[5]] <= slot_written[address_write[5]] + 1'b1;
        end
    end

    // Allocate entries and slots in order; a link reset drops the partial packet
    always @(posedge clock) begin
        if (header_allocate) begin
            entry_class[allocate_pointer[3:0]] <= header_class;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            allocate_pointer <= 5'd0;
            slot_allocate <= 2'd0;
        end else if (rollback) begin
            allocate_pointer <= allocate_pointer - 1'b1;
            slot_allocate <= slot_allocate - 1'b1;
        end else if (header_allocate) begin
            allocate_pointer <= allocate_pointer + 1'b1;
            slot_allocate <= slot_allocate + header_class;
        end
    end

    // Deliver the oldest packet beat by beat once its header is in the store.
    // A header dropped by a link reset may still wait in the queue under the
    // same entry; the match below then holds delivery until both are written.
    assign head_class = entry_class[head_pointer[3:0]];
    assign head_slot = slot_head[0];
    assign head_stored = (queue_count == 2'd0) | (queue_first_entry != head_pointer[3:0]);
    assign head_present = (head_pointer != allocate_pointer) & head_stored;

    // A packet is complete once its last line is in the pool
    assign head_complete = ~head_class
                         | (slot_done[head_slot]
                            & ~(line_full & (address_full[5] == head_slot))
                            & ~(write_pending & (address_write[5] == head_slot)));
    assign head_lines = head_class ? slot_lines[head_slot] : 6'd0;
    assign head_written = slot_written[head_slot];
    assign line_after = lines_sent + 1'b1;

    // A payload still arriving is sent one whole line behind the pool, so
    // that an abort always leaves a line to carry the last beat; its last
    // line waits for the packet's end
    assign offer_header = head_present & ~header_sent & (head_complete | (head_class & (head_written != 6'd0)));
    assign offer_line = head_present & header_sent & head_class
                      & (head_complete ? (lines_sent != head_lines) : (line_after < head_written));
    assign offer_last = head_complete & (header_sent ? (line_after == head_lines) : (head_lines == 6'd0));
    assign offer_pair = lines_sent[1:0] + PORT[1:0];

    // A link reset that drops the packet being delivered abandons it; a
    // grant already under way for it is ignored
    assign head_cut = rollback & (head_pointer + 1'b1 == allocate_pointer);

    // The request and the end of the beat are registered; the address
    // comes from the delivery state. Both hold still from the request to
    // its grant, since the fabric link takes no second beat of a port
    // before the first is out.
    always @(posedge clock) begin
        if (reset) begin
            deliver_request <= 1'b0;
            cut_seen <= 1'b0;
        end else begin
            deliver_request <= (offer_header | offer_line) & ~head_cut;
            cut_seen <= head_cut;
        end
    end

    always @(posedge clock) begin
        deliver_last <= offer_last;
        deliver_bytes <= offer_last ? slot_bytes[head_slot] : 5'd31;
        deliver_error <= offer_last & head_class & slot_error[head_slot];
    end

    assign deliver_header = ~header_sent;
    assign deliver_entry = head_pointer[3:0];
    assign deliver_row = {head_slot, lines_sent[4:2]};
    assign deliver_pair = 4'b0001 << offer_pair;

    // Step on each grant; the pop of the last beat moves the head on
    always @(posedge clock) begin
        if (reset | head_cut | deliver_done) begin
            header_sent <= 1'b0;
            lines_sent <= 6'd0;
        end else if (deliver_grant & ~cut_seen & ~header_sent) begin
            header_sent <= 1'b1;
        end else if (deliver_grant & ~cut_seen) begin
            lines_sent <= line_after;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            head_pointer <= 5'd0;
            slot_head <= 2'd0;
        end else if (deliver_done) begin
            head_pointer <= head_pointer + 1'b1;
            slot_head <= slot_head + head_class;
        end
    end

    // Count held buffers of each credit class
    assign free_plain = deliver_done & ~head_class;
    assign free_data = deliver_done & head_class;
    assign held_plain_next = held_plain + allocate_plain - free_plain;
    assign held_data_next = held_data + allocate_data - free_data - rollback;

    always @(posedge clock) begin
        if (reset) begin
            held_plain <= 4'd0;
            held_data <= 2'd0;
        end else begin
            held_plain <= held_plain_next;
            held_data <= held_data_next;
        end
    end

    // Return one credit a freed buffer. During link reset the partner's
    // credits are void, so every free buffer is owed again when it ends.
    assign credit_send = ~link_reset & ~credit_hold & ((owed_data != 2'd0) | (owed_plain != 4'd0));

    assign send_plain = credit_send & (owed_data == 2'd0);
    assign send_data = credit_send & (owed_data != 2'd0);

    always @(posedge clock) begin
        if (reset) begin
            owed_plain <= 4'd14;
            owed_data <= 2'd2;
            credit_valid <= 1'b0;
            credit_class <= 1'b0;
        end else if (link_reset) begin
            owed_plain <= 4'd14 - held_plain_next;
            owed_data <= 2'd2 - held_data_next;
            credit_valid <= 1'b0;
        end else begin
            credit_valid <= credit_send;
            credit_class <= send_data;
            owed_plain <= owed_plain + free_plain - send_plain;
            owed_data <= owed_data + free_data - send_data;
        end
    end

    // Credits owed in link reset go out when the link is back, not before
    assign credit_owed = ~link_reset & ((owed_plain != 4'd0) | (owed_data != 2'd0) | credit_valid);

    assign busy = (header_word_count != 2'd0) | in_payload | payload_drop | (queue_count != 2'd0)
                | line_full | write_pending | (head_pointer != allocate_pointer)
                | credit_owed;

endmodule
