// Port engine, receive side

module engine_receive (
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
    output wire         write_from_b,
    output wire [5:0]   write_line,
    input  wire         write_grant,
    input  wire         write_granted_b,
    output wire [255:0] line_a,
    output wire [255:0] line_b,

    // pool reads for delivery
    output wire         read_want,
    output wire [5:0]   read_line,
    output wire         read_want_after_grant,
    output wire [5:0]   read_line_after_grant,
    input  wire         read_grant,

    // received header store
    output wire         header_write_request,
    output wire [3:0]   header_write_entry,
    output wire [127:0] header_write_data,
    input  wire         header_write_grant,
    output reg          header_read_request,
    output wire [3:0]   header_read_entry,
    input  wire         header_read_grant,

    // delivery to the fabric
    input  wire         delivery_space_one,
    input  wire         delivery_space_two,
    output wire         deliver_pending,
    output wire [5:0]   deliver_lines,
    output wire [4:0]   deliver_bytes,
    output wire         deliver_error,
    input  wire         deliver_start,
    output reg          deliver_done,

    // credit return
    input  wire         credit_hold,
    output reg          credit_valid,
    output reg          credit_class,
    output wire         credit_owed,

    output wire         busy
);

    localparam DELIVER_IDLE   = 2'd0;
    localparam DELIVER_HEADER = 2'd1;
    localparam DELIVER_LINES  = 2'd2;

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
    reg  [4:0]   complete_pointer;
    reg  [4:0]   head_pointer;
    reg  [15:0]  entry_class;
    reg  [1:0]   slot_allocate;
    reg  [1:0]   slot_complete;
    reg  [1:0]   slot_head;
    reg  [1:0]   slot_done;
    reg  [5:0]   slot_lines [0:1];
    reg  [4:0]   slot_bytes [0:1];
    reg  [1:0]   slot_error;
    reg  [3:0]   held_plain;
    reg  [1:0]   held_data;

    // payload gathering
    wire [15:0]  line_word_enable;
    wire         fill_pending;
    wire         payload_accept;
    wire         line_complete;
    wire         payload_active;

    reg          in_payload;
    reg          payload_drop;
    reg          payload_lost;
    reg          payload_slot;
    reg  [5:0]   line_index;
    reg  [2:0]   word_index;
    reg          fill_b;
    reg          pending_a;
    reg          pending_b;
    reg  [5:0]   address_a;
    reg  [5:0]   address_b;

    // completion and delivery
    wire         complete_class;
    wire         complete_slot;
    wire         complete_ready;
    wire         head_class;
    wire         head_slot;
    wire         head_written;
    wire         deliverable;
    wire         read_last;
    wire         deliver_finish;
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

    reg  [1:0]   deliver_state;
    reg  [5:0]   delivery_lines;
    reg  [4:0]   read_counter;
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

    // Gather payload words into two line buffers
    assign fill_pending = fill_b ? pending_b : pending_a;
    assign payload_active = payload_word & in_payload;
    assign payload_accept = payload_active & ~fill_pending & ~line_index[5];
    assign line_complete = payload_accept & ((word_index == 3'd7) | last_word);
    assign line_word_enable = payload_accept ? (16'd1 << {fill_b, word_index}) : 16'd0;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_line_word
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

            if (slot < 8) begin : g_a
                assign line_a[slot*32 +: 32] = word_store;
            end else begin : g_b
                assign line_b[(slot-8)*32 +: 32] = word_store;
            end
        end
    endgenerate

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
        end else if (payload_active & fill_pending) begin
            payload_lost <= 1'b1;
        end
    end

    // Line buffers wait for their pool write
    assign write_want = pending_a | pending_b;
    assign write_from_b = ~pending_a;
    assign write_line = pending_a ? address_a : address_b;

    always @(posedge clock) begin
        if (line_complete & ~fill_b) begin
            address_a <= {payload_slot, line_index[4:0]};
        end
        if (line_complete & fill_b) begin
            address_b <= {payload_slot, line_index[4:0]};
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            pending_a <= 1'b0;
            pending_b <= 1'b0;
            fill_b <= 1'b0;
        end else begin
            if (line_complete & ~fill_b) begin
                pending_a <= 1'b1;
            end else if (write_grant & ~write_granted_b) begin
                pending_a <= 1'b0;
            end
            if (line_complete & fill_b) begin
                pending_b <= 1'b1;
            end else if (write_grant & write_granted_b) begin
                pending_b <= 1'b0;
            end
            if (line_complete) begin
                fill_b <= ~fill_b;
            end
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
            slot_error[payload_slot] <= word_error | payload_lost | line_index[5] | fill_pending;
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
            slot_lines[payload_slot] <= 6'd0;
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

    // A packet is complete once its last line is in the pool
    assign complete_class = entry_class[complete_pointer[3:0]];
    assign complete_slot = slot_complete[0];
    assign complete_ready = (complete_pointer != allocate_pointer)
                          & (~complete_class
                             | (slot_done[complete_slot]
                                & ~(pending_a & (address_a[5] == complete_slot))
                                & ~(pending_b & (address_b[5] == complete_slot))));

    always @(posedge clock) begin
        if (reset) begin
            complete_pointer <= 5'd0;
            slot_complete <= 2'd0;
        end else if (complete_ready) begin
            complete_pointer <= complete_pointer + 1'b1;
            slot_complete <= slot_complete + complete_class;
        end
    end

    // Deliver the oldest complete packet once its header is in the store.
    // A header dropped by a link reset may still wait in the queue under the
    // same entry; the match below then holds delivery until both are written.
    assign head_class = entry_class[head_pointer[3:0]];
    assign head_slot = slot_head[0];
    assign head_written = (queue_count == 2'd0) | (queue_first_entry != head_pointer[3:0]);
    assign deliverable = (head_pointer != complete_pointer) & head_written;
    assign deliver_pending = deliverable & (deliver_state == DELIVER_IDLE);
    assign deliver_lines = head_class ? slot_lines[head_slot] : 6'd0;
    assign deliver_bytes = slot_bytes[head_slot];
    assign deliver_error = head_class & slot_error[head_slot];

    assign header_read_entry = head_pointer[3:0];
    // The head packet cannot change between its selection and its last
    // read, so the read loop uses a registered copy of its line count
    always @(posedge clock) begin
        delivery_lines <= deliver_lines;
    end

    assign read_last = ({1'b0, read_counter} + 1'b1 == delivery_lines);
    assign read_want = (deliver_state == DELIVER_LINES) & delivery_space_one;
    assign read_line = {head_slot, read_counter};
    assign read_want_after_grant = (deliver_state == DELIVER_LINES) & ~read_last & delivery_space_two;
    assign read_line_after_grant = {head_slot, read_counter + 1'b1};
    assign deliver_finish = (header_read_request & header_read_grant & (delivery_lines == 6'd0))
                          | (read_grant & read_last);

    always @(posedge clock) begin
        if (reset) begin
            deliver_state <= DELIVER_IDLE;
            header_read_request <= 1'b0;
            read_counter <= 5'd0;
            deliver_done <= 1'b0;
        end else begin
            deliver_done <= deliver_finish;
            case (deliver_state)
                DELIVER_IDLE: begin
                    if (deliver_start) begin
                        deliver_state <= DELIVER_HEADER;
                    end
                end
                DELIVER_HEADER: begin
                    if (~header_read_request) begin
                        header_read_request <= delivery_space_one;
                    end else if (header_read_grant) begin
                        header_read_request <= 1'b0;
                        read_counter <= 5'd0;
                        deliver_state <= (delivery_lines == 6'd0) ? DELIVER_IDLE : DELIVER_LINES;
                    end
                end
                default: begin
                    if (read_grant) begin
                        read_counter <= read_counter + 1'b1;
                        if (read_last) begin
                            deliver_state <= DELIVER_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            head_pointer <= 5'd0;
            slot_head <= 2'd0;
        end else if (deliver_finish) begin
            head_pointer <= head_pointer + 1'b1;
            slot_head <= slot_head + head_class;
        end
    end

    // Count held buffers of each credit class
    assign free_plain = deliver_finish & ~head_class;
    assign free_data = deliver_finish & head_class;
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
                | pending_a | pending_b | (head_pointer != allocate_pointer)
                | (deliver_state != DELIVER_IDLE) | deliver_done | credit_owed;

endmodule
