// Retry and credit tracker

module link_tracker (
    input  wire         clock,
    input  wire         reset,
    input  wire         link_reset,
    input  wire         link_active,

    // received link commands and header verdicts
    input  wire         lc_received_valid,
    input  wire [10:0]  lc_received_command,
    input  wire         header_event_valid,
    input  wire         header_event_good,
    input  wire         header_event_duplicate,
    input  wire [2:0]   header_event_sequence,
    output reg  [2:0]   header_expected_sequence,
    output wire         header_accept,

    // link commands to send
    output reg          lc_send_valid,
    output reg  [10:0]  lc_send_command,
    input  wire         lc_send_ready,

    // new headers
    output wire [1:0]   header_allowed,
    output reg  [2:0]   header_sequence,
    input  wire         header_taken,
    input  wire         header_taken_class,
    input  wire         header_waiting,
    input  wire         header_waiting_class,
    input  wire         header_pending,
    input  wire         header_word_valid,
    input  wire [1:0]   header_word_entry,
    input  wire [1:0]   header_word_index,
    input  wire [31:0]  header_word_data,

    // replays
    output reg          retry_read_valid,
    output reg  [1:0]   retry_read_entry,
    input  wire         retry_return_valid,
    output wire         replay_valid,
    input  wire         replay_sent,

    // retry entry writes
    output wire         retry_write_valid,
    output wire [1:0]   retry_write_entry,
    output wire [1:0]   retry_write_word,
    output wire [31:0]  retry_write_data,

    // receive buffers freed at the top
    input  wire         credit_return_valid,
    input  wire         credit_return_class,

    // activity
    input  wire         tx_packet_start,
    input  wire         tx_word_valid,
    input  wire         tx_idle,
    input  wire         rx_idle,
    input  wire         tx_traffic_idle,
    input  wire         rx_traffic_idle,
    output reg          link_idle,
    output reg          traffic_idle,
    output wire         alive_pending
);

    localparam [2:0] COMMAND_LGOOD = 3'd0;
    localparam [2:0] COMMAND_LCRD  = 3'd1;
    localparam [2:0] COMMAND_LRTY  = 3'd2;
    localparam [2:0] COMMAND_LBAD  = 3'd3;
    localparam [2:0] COMMAND_LUP   = 3'd7;

    localparam [1:0] REPLAY_IDLE = 2'd0;
    localparam [1:0] REPLAY_LRTY = 2'd1;
    localparam [1:0] REPLAY_WAIT = 2'd2;

    // Timer limits in core cycles
    localparam [13:0] PENDING_LIMIT = 14'd3000;
    localparam [13:0] CREDIT_LIMIT  = 14'd5000;
    localparam [13:0] ALIVE_LIMIT   = 14'd10000;
    localparam [12:0] REPEAT_LIMIT  = 13'd8191;

    wire clear;

    assign clear = reset | link_reset;

    // Decode received link commands

    wire        received_ok;
    wire        received_lgood;
    wire        received_lcrd;
    wire        received_lrty;
    wire        received_lbad;
    wire [2:0]  received_argument;

    // Drop a command whose unused bits are set
    assign received_ok = lc_received_valid && lc_received_command[7:3] == 5'd0;
    assign received_lgood = received_ok && lc_received_command[10:8] == COMMAND_LGOOD;
    assign received_lcrd = received_ok && lc_received_command[10:8] == COMMAND_LCRD;
    assign received_lrty = received_ok && lc_received_command[10:8] == COMMAND_LRTY;
    assign received_lbad = received_ok && lc_received_command[10:8] == COMMAND_LBAD;
    assign received_argument = lc_received_command[2:0];

    // Number transmitted headers

    reg  [2:0]  ack_sequence;
    reg  [2:0]  unacked;
    reg  [1:0]  replay_state;
    reg         replay_again;
    reg  [2:0]  replay_pointer;

    wire        acknowledge;

    assign acknowledge = received_lgood && unacked != 3'd0 && received_argument == ack_sequence;

    always @(posedge clock) begin
        if (clear) begin
            header_sequence <= 3'd0;
            ack_sequence <= 3'd0;
            unacked <= 3'd0;
        end else begin
            if (header_taken) begin
                header_sequence <= header_sequence + 3'd1;
            end
            if (acknowledge) begin
                ack_sequence <= ack_sequence + 3'd1;
            end
            unacked <= unacked + {2'd0, header_taken} - {2'd0, acknowledge};
        end
    end

    // Replay LRTY, then each unacknowledged entry in order, one read at a time

    wire        pending_timeout;
    wire        credit_timeout;
    wire        start_replay;
    wire        lrty_taken;
    wire [2:0]  read_from;
    wire [2:0]  read_skip;
    wire [2:0]  read_pointer;
    wire        read_step;
    wire        read_now;
    wire        replay_end;

    assign start_replay = replay_state == REPLAY_IDLE && (received_lbad || pending_timeout || credit_timeout);

    // Move a pointer that fell behind ack_seq up to it. Behind means further
    // from next_seq than the unacknowledged headers reach; a distance to
    // ack_seq alone cannot tell a pointer four behind from one at next_seq.
    // An LGOOD of the same cycle is seen a cycle later, which at most resends
    // a header that was just acknowledged.
    assign read_from = (replay_state == REPLAY_LRTY) ? ack_sequence : replay_pointer + 3'd1;
    assign read_skip = header_sequence - read_from;
    assign read_pointer = (read_skip > unacked) ? ack_sequence : read_from;

    // Read at LRTY and after each replayed header has been sent
    assign read_step = (replay_state == REPLAY_LRTY && lrty_taken) || (replay_state == REPLAY_WAIT && replay_sent);
    assign read_now = read_step && read_pointer != header_sequence;
    assign replay_end = read_step && read_pointer == header_sequence;

    always @(posedge clock) begin
        if (clear) begin
            replay_state <= REPLAY_IDLE;
            replay_again <= 1'b0;
            replay_pointer <= 3'd0;
        end else begin
            case (replay_state)
                REPLAY_IDLE: begin
                    if (start_replay) begin
                        replay_state <= REPLAY_LRTY;
                    end
                end
                default: begin
                    if (read_now) begin
                        replay_state <= REPLAY_WAIT;
                        replay_pointer <= read_pointer;
                    end else if (replay_end && (replay_again || received_lbad)) begin
                        replay_state <= REPLAY_LRTY;
                    end else if (replay_end) begin
                        replay_state <= REPLAY_IDLE;
                    end
                end
            endcase
            if (replay_end) begin
                replay_again <= 1'b0;
            end else if (received_lbad && replay_state != REPLAY_IDLE) begin
                replay_again <= 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (clear) begin
            retry_read_valid <= 1'b0;
        end else begin
            retry_read_valid <= read_now;
        end
    end

    always @(posedge clock) begin
        if (clear) begin
            retry_read_entry <= 2'd0;
        end else if (read_now) begin
            retry_read_entry <= read_pointer[1:0];
        end
    end

    // A read still out at a link reset returns into a cleared framer; drop it
    reg         read_outstanding;
    reg         return_stale;

    always @(posedge clock) begin
        if (reset) begin
            read_outstanding <= 1'b0;
            return_stale <= 1'b0;
        end else begin
            if (retry_read_valid) begin
                read_outstanding <= 1'b1;
            end else if (retry_return_valid) begin
                read_outstanding <= 1'b0;
            end
            if (link_reset && read_outstanding && !retry_return_valid) begin
                return_stale <= 1'b1;
            end else if (retry_return_valid) begin
                return_stale <= 1'b0;
            end
        end
    end

    assign replay_valid = retry_return_valid && !return_stale;

    // The framer registers each word of a new header as it leaves; write it
    assign retry_write_valid = header_word_valid;
    assign retry_write_entry = header_word_entry;
    assign retry_write_word = header_word_index;
    assign retry_write_data = header_word_data;

    // Count the partner's credits

    reg  [3:0]  credits0;
    reg  [1:0]  credits1;
    reg  [1:0]  credit_seen0;
    reg  [1:0]  credit_seen1;
    reg  [2:0]  repeat_due;
    reg  [12:0] repeat_age;

    // A lost LCRD shows as a jump in the running count. In class 0 an index
    // equal to the last one is three lost LCRD and the fourth, unless a
    // repeat is due. Each LRTY sent makes one due, and each equal index
    // takes one off. A new index takes none off, because an LCRD sent
    // before the partner saw the LRTY can arrive after it. Class 1 has two
    // buffers, so its index never comes round unless repeated.
    wire        repeat_open;
    wire        repeat_seen;
    wire        repeat_expired;
    wire [1:0]  credit_step0;
    wire [2:0]  credit_gain0;
    wire [1:0]  credit_gain1;
    wire        take0;
    wire        take1;

    assign repeat_open = repeat_due != 3'd0;
    assign credit_step0 = received_argument[1:0] - credit_seen0;
    assign credit_gain0 = !received_lcrd || received_argument[2] ? 3'd0
                        : credit_step0 != 2'd0 ? {1'b0, credit_step0}
                        : repeat_open ? 3'd0 : 3'd4;
    assign credit_gain1 = (received_lcrd && received_argument[2]) ? received_argument[1:0] - credit_seen1 : 2'd0;
    assign take0 = header_taken && !header_taken_class;
    assign take1 = header_taken && header_taken_class;

    always @(posedge clock) begin
        if (clear) begin
            credits0 <= 4'd0;
            credits1 <= 2'd0;
            credit_seen0 <= 2'd3;
            credit_seen1 <= 2'd3;
        end else begin
            credits0 <= credits0 + {1'b0, credit_gain0} - {3'd0, take0};
            credits1 <= credits1 + credit_gain1 - {1'b0, take1};
            if (received_lcrd && !received_argument[2]) begin
                credit_seen0 <= received_argument[1:0];
            end
            if (received_lcrd && received_argument[2]) begin
                credit_seen1 <= received_argument[1:0];
            end
        end
    end

    // Count the repeats due. The count stops at seven rather than wrap,
    // because a count that is low gives a false gain.
    assign repeat_seen = received_lcrd && !received_argument[2] && credit_step0 == 2'd0 && repeat_open;
    assign repeat_expired = link_active && repeat_age == REPEAT_LIMIT - 13'd1;

    always @(posedge clock) begin
        if (clear) begin
            repeat_due <= 3'd0;
        end else if (lrty_taken) begin
            if (!repeat_seen && repeat_due != 3'd7) begin
                repeat_due <= repeat_due + 3'd1;
            end
        end else if (repeat_seen) begin
            repeat_due <= repeat_due - 3'd1;
        end else if (repeat_expired) begin
            repeat_due <= 3'd0;
        end
    end

    // Restart the age at each LRTY sent; it counts like the timers while a
    // repeat is due, and at the limit every repeat due is dropped
    always @(posedge clock) begin
        if (clear || lrty_taken) begin
            repeat_age <= 13'd0;
        end else if (link_active && repeat_open) begin
            repeat_age <= repeat_age + 13'd1;
        end
    end

    // A new header needs its class's credit and a free retry entry, and
    // waits while a replay runs
    wire        header_room;

    assign header_room = link_active && replay_state == REPLAY_IDLE && unacked < 3'd4;
    assign header_allowed[0] = header_room && credits0 != 4'd0;
    assign header_allowed[1] = header_room && credits1 != 2'd0;

    // Run the timers, held while the link is not active

    reg  [11:0] pending_timer;
    reg  [12:0] credit_timer;

    always @(posedge clock) begin
        if (clear || acknowledge || replay_end) begin
            pending_timer <= 12'd0;
        end else if (link_active && unacked != 3'd0 && replay_state == REPLAY_IDLE) begin
            pending_timer <= pending_timer + 12'd1;
        end
    end

    assign pending_timeout = pending_timer == PENDING_LIMIT[11:0];

    // Count while an offered header lacks a credit of its class
    wire        credit_missing;
    wire        credit_gained;

    assign credit_missing = header_waiting && (header_waiting_class ? credits1 == 2'd0 : credits0 == 4'd0);
    assign credit_gained = header_waiting_class ? credit_gain1 != 2'd0 : credit_gain0 != 3'd0;

    always @(posedge clock) begin
        if (clear || credit_gained || header_taken || credit_timeout) begin
            credit_timer <= 13'd0;
        end else if (link_active && credit_missing && replay_state == REPLAY_IDLE) begin
            credit_timer <= credit_timer + 13'd1;
        end
    end

    assign credit_timeout = credit_timer == CREDIT_LIMIT[12:0];

    // Track received headers

    reg         waiting;

    always @(posedge clock) begin
        if (clear) begin
            header_expected_sequence <= 3'd0;
            waiting <= 1'b0;
        end else begin
            if (header_event_valid && header_event_good) begin
                header_expected_sequence <= header_expected_sequence + 3'd1;
            end
            if (header_event_valid && !header_event_good && !header_event_duplicate) begin
                waiting <= 1'b1;
            end else if (received_lrty) begin
                waiting <= 1'b0;
            end
        end
    end

    // Queue the answers in the order of the headers: LGOOD for a good or
    // repeated header, LBAD for a bad one
    reg  [3:0]  answer_queue [0:3];
    reg  [2:0]  answer_write;
    reg  [2:0]  answer_read;
    reg         answer_full;

    // Drop a header that has no room for its answer, as if it were lost on
    // the wire. Verdicts come at least five cycles apart, so the registered
    // flag already holds the previous header's answer.
    assign header_accept = !waiting && !answer_full;

    wire        answer_waiting;
    wire [3:0]  answer_head;

    assign answer_waiting = answer_write != answer_read;
    assign answer_head = answer_queue[answer_read[1:0]];

    always @(posedge clock) begin
        if (header_event_valid) begin
            answer_queue[answer_write[1:0]] <= {!header_event_good && !header_event_duplicate, header_event_sequence};
        end
    end

    // Choose link commands to send

    reg  [3:0]  lcrd_owed0;
    reg  [1:0]  lcrd_owed1;
    reg  [1:0]  lcrd_sent0;
    reg  [1:0]  lcrd_sent1;
    reg         lcrd_repeat0;
    reg         lcrd_repeat1;
    reg         lrty_queued;
    reg         alive_wanted;

    // Load the send register in the order answers, LCRD, LRTY, LUP. LRTY
    // waits for a header that the framer has taken to be sent, so that the
    // replay reads only complete entries.
    wire        load;
    wire        load_answer;
    wire        load_lcrd0;
    wire        load_lcrd1;
    wire        load_lrty;
    wire        load_alive;
    wire        lcrd_wanted0;
    wire        lcrd_wanted1;
    wire        lrty_wanted;

    assign lcrd_wanted0 = lcrd_repeat0 || lcrd_owed0 != 4'd0;
    assign lcrd_wanted1 = lcrd_repeat1 || lcrd_owed1 != 2'd0;
    assign lrty_wanted = replay_state == REPLAY_LRTY && !lrty_queued && !header_pending;

    assign load = (!lc_send_valid || lc_send_ready) && link_active;
    assign load_answer = load && answer_waiting;
    assign load_lcrd0 = load && !answer_waiting && lcrd_wanted0;
    assign load_lcrd1 = load && !answer_waiting && !lcrd_wanted0 && lcrd_wanted1;
    assign load_lrty = load && !answer_waiting && !lcrd_wanted0 && !lcrd_wanted1 && lrty_wanted;
    assign load_alive = load && !answer_waiting && !lcrd_wanted0 && !lcrd_wanted1 && !lrty_wanted && alive_wanted;

    assign lrty_taken = lc_send_valid && lc_send_ready && lc_send_command[10:8] == COMMAND_LRTY;

    always @(posedge clock) begin
        if (clear) begin
            lc_send_valid <= 1'b0;
        end else if (!lc_send_valid || lc_send_ready) begin
            lc_send_valid <= load_answer || load_lcrd0 || load_lcrd1 || load_lrty || load_alive;
        end
    end

    // An LCRD carries the count of buffers freed in its class, modulo 4; with
    // none owed it repeats the last count
    always @(posedge clock) begin
        if (load_answer && answer_head[3]) begin
            lc_send_command <= {COMMAND_LBAD, 8'd0};
        end else if (load_answer) begin
            lc_send_command <= {COMMAND_LGOOD, 5'd0, answer_head[2:0]};
        end else if (load_lcrd0) begin
            lc_send_command <= {COMMAND_LCRD, 5'd0, 1'b0, lcrd_sent0 + {1'b0, lcrd_owed0 != 4'd0}};
        end else if (load_lcrd1) begin
            lc_send_command <= {COMMAND_LCRD, 5'd0, 1'b1, lcrd_sent1 + {1'b0, lcrd_owed1 != 2'd0}};
        end else if (load_lrty) begin
            lc_send_command <= {COMMAND_LRTY, 8'd0};
        end else if (load_alive) begin
            lc_send_command <= {COMMAND_LUP, 8'd0};
        end
    end

    always @(posedge clock) begin
        if (clear) begin
            lrty_queued <= 1'b0;
        end else if (load_lrty) begin
            lrty_queued <= 1'b1;
        end else if (lrty_taken) begin
            lrty_queued <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (clear) begin
            answer_write <= 3'd0;
            answer_read <= 3'd0;
        end else begin
            if (header_event_valid) begin
                answer_write <= answer_write + 3'd1;
            end
            if (load_answer) begin
                answer_read <= answer_read + 3'd1;
            end
        end
    end

    always @(posedge clock) begin
        if (clear) begin
            answer_full <= 1'b0;
        end else begin
            answer_full <= answer_write - answer_read + {2'd0, header_event_valid} - {2'd0, load_answer} == 3'd4;
        end
    end

    // Count each freed buffer until its LCRD is sent
    wire        return0;
    wire        return1;
    wire        fresh0;
    wire        fresh1;

    assign return0 = credit_return_valid && !credit_return_class;
    assign return1 = credit_return_valid && credit_return_class;
    assign fresh0 = load_lcrd0 && lcrd_owed0 != 4'd0;
    assign fresh1 = load_lcrd1 && lcrd_owed1 != 2'd0;

    always @(posedge clock) begin
        if (clear) begin
            lcrd_owed0 <= 4'd0;
            lcrd_owed1 <= 2'd0;
            lcrd_sent0 <= 2'd3;
            lcrd_sent1 <= 2'd3;
        end else begin
            lcrd_owed0 <= lcrd_owed0 + {3'd0, return0} - {3'd0, fresh0};
            lcrd_owed1 <= lcrd_owed1 + {1'b0, return1} - {1'b0, fresh1};
            if (fresh0) begin
                lcrd_sent0 <= lcrd_sent0 + 2'd1;
            end
            if (fresh1) begin
                lcrd_sent1 <= lcrd_sent1 + 2'd1;
            end
        end
    end

    // Repeat both counts after LRTY, so the partner can recover credits
    // whose LCRD was lost
    always @(posedge clock) begin
        if (clear) begin
            lcrd_repeat0 <= 1'b0;
            lcrd_repeat1 <= 1'b0;
        end else begin
            if (received_lrty) begin
                lcrd_repeat0 <= 1'b1;
            end else if (load_lcrd0) begin
                lcrd_repeat0 <= 1'b0;
            end
            if (received_lrty) begin
                lcrd_repeat1 <= 1'b1;
            end else if (load_lcrd1) begin
                lcrd_repeat1 <= 1'b0;
            end
        end
    end

    // Send LUP after 10 us without any packet
    reg  [13:0] alive_timer;

    always @(posedge clock) begin
        if (clear || tx_packet_start) begin
            alive_timer <= 14'd0;
        end else if (link_active && alive_timer != ALIVE_LIMIT) begin
            alive_timer <= alive_timer + 14'd1;
        end
    end

    always @(posedge clock) begin
        if (clear || tx_packet_start) begin
            alive_wanted <= 1'b0;
        end else if (alive_timer == ALIVE_LIMIT - 14'd1) begin
            alive_wanted <= 1'b1;
        end else if (load_alive) begin
            alive_wanted <= 1'b0;
        end
    end

    // Report idle, and for the inactivity timer idle but for LUP
    wire        alive_loaded;

    assign alive_loaded = lc_send_valid && lc_send_command[10:8] == COMMAND_LUP;
    assign alive_pending = alive_wanted || alive_loaded;

    always @(posedge clock) begin
        if (clear) begin
            link_idle <= 1'b0;
            traffic_idle <= 1'b0;
        end else begin
            link_idle <= unacked == 3'd0 && replay_state == REPLAY_IDLE && !lc_send_valid && !answer_waiting && !lcrd_wanted0 && !lcrd_wanted1 && !credit_return_valid && !tx_word_valid && tx_idle && rx_idle;
            traffic_idle <= unacked == 3'd0 && replay_state == REPLAY_IDLE && !(lc_send_valid && !alive_loaded) && !answer_waiting && !lcrd_wanted0 && !lcrd_wanted1 && !credit_return_valid && !tx_word_valid && tx_traffic_idle && rx_traffic_idle;
        end
    end

endmodule
