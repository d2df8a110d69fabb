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
    output reg  [1:0]   header_allowed,
    output wire         header_hold,
    output reg  [2:0]   header_sequence,
    input  wire         header_taken,
    input  wire         header_taken_class,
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
    output reg          retry_write_valid,
    output reg  [1:0]   retry_write_entry,
    output reg  [1:0]   retry_write_word,
    output reg  [31:0]  retry_write_data,

    // receive buffers freed at the top
    input  wire         credit_return_valid,
    input  wire         credit_return_class,

    // activity
    input  wire         tx_packet_start,
    input  wire         tx_word_valid,
    input  wire         tx_idle,
    input  wire         rx_idle,
    output reg          link_idle
);

    localparam [2:0] COMMAND_LGOOD = 3'd0;
    localparam [2:0] COMMAND_LCRD  = 3'd1;
    localparam [2:0] COMMAND_LRTY  = 3'd2;
    localparam [2:0] COMMAND_LBAD  = 3'd3;
    localparam [2:0] COMMAND_LUP   = 3'd7;

    // Timer limits in core cycles
    localparam [13:0] PENDING_LIMIT = 14'd3000;
    localparam [13:0] CREDIT_LIMIT  = 14'd5000;
    localparam [13:0] ALIVE_LIMIT   = 14'd10000;

    wire clear;

    assign clear = reset | link_reset;

    // ------------------------------------------------------------------
    // Received link commands
    // ------------------------------------------------------------------

    wire        received_lgood;
    wire        received_lcrd;
    wire        received_lrty;
    wire        received_lbad;
    wire [2:0]  received_argument;
    wire        received_ok;

    // Drop a command whose unused bits are set
    assign received_ok = lc_received_valid && lc_received_command[7:3] == 5'd0;
    assign received_lgood = received_ok && lc_received_command[10:8] == COMMAND_LGOOD;
    assign received_lcrd = received_ok && lc_received_command[10:8] == COMMAND_LCRD;
    assign received_lrty = received_ok && lc_received_command[10:8] == COMMAND_LRTY;
    assign received_lbad = received_ok && lc_received_command[10:8] == COMMAND_LBAD;
    assign received_argument = lc_received_command[2:0];

    // ------------------------------------------------------------------
    // Transmitted headers: sequence numbers and retry entries
    // ------------------------------------------------------------------

    reg  [2:0]  ack_sequence;
    reg  [2:0]  unacked;
    reg         new_pending;
    reg         lrty_wanted;
    reg         lrty_queued;
    reg  [2:0]  replay_left;
    reg         replay_busy;

    wire        acknowledge;
    wire        new_sent;
    wire [2:0]  unacked_sent;
    wire [1:0]  sent_sequence;
    wire [1:0]  replay_sequence;
    wire        start_replay;
    wire        replay_read;
    wire        lrty_taken;
    wire        pending_timeout;
    wire        credit_timeout;

    assign acknowledge = received_lgood && (unacked_sent != 3'd0) && (received_argument == ack_sequence);
    assign new_sent = header_word_valid && header_word_index == 2'd3;
    assign unacked_sent = unacked - {2'd0, new_pending};
    assign sent_sequence = header_sequence[1:0] - {1'b0, new_pending};
    assign replay_sequence = sent_sequence - replay_left[1:0];

    // Replay on LBAD, also in the middle of a replay, or on a timeout outside one
    assign start_replay = received_lbad || ((pending_timeout || credit_timeout) && !header_hold);
    assign replay_read = !lrty_wanted && !lrty_queued && replay_left != 3'd0 && !replay_busy;

    always @(posedge clock) begin
        if (clear) begin
            header_sequence <= 3'd0;
            ack_sequence <= 3'd0;
            unacked <= 3'd0;
            new_pending <= 1'b0;
        end else begin
            if (header_taken) begin
                header_sequence <= header_sequence + 3'd1;
            end
            if (acknowledge) begin
                ack_sequence <= ack_sequence + 3'd1;
            end
            unacked <= unacked + {2'd0, header_taken} - {2'd0, acknowledge};
            if (header_taken) begin
                new_pending <= 1'b1;
            end else if (new_sent) begin
                new_pending <= 1'b0;
            end
        end
    end

    // Send LRTY first, then read and resend every unacknowledged header in order
    always @(posedge clock) begin
        if (clear) begin
            lrty_wanted <= 1'b0;
            replay_left <= 3'd0;
        end else if (start_replay) begin
            lrty_wanted <= !lrty_queued;
            replay_left <= unacked_sent - {2'd0, acknowledge};
        end else begin
            if (lrty_wanted && lrty_queued) begin
                lrty_wanted <= 1'b0;
            end
            if (replay_read) begin
                replay_left <= replay_left - 3'd1;
            end else if (acknowledge && replay_left > unacked_sent - 3'd1) begin
                replay_left <= unacked_sent - 3'd1;
            end
        end
    end

    always @(posedge clock) begin
        if (clear) begin
            replay_busy <= 1'b0;
        end else if (replay_read) begin
            replay_busy <= 1'b1;
        end else if (replay_sent) begin
            replay_busy <= 1'b0;
        end
    end

    assign header_hold = lrty_wanted || lrty_queued || replay_left != 3'd0 || replay_busy;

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

    always @(posedge clock) begin
        if (clear) begin
            retry_read_valid <= 1'b0;
        end else begin
            retry_read_valid <= replay_read;
        end
    end

    always @(posedge clock) begin
        if (replay_read) begin
            retry_read_entry <= replay_sequence;
        end
    end

    // Write each new header's entry as it is sent
    always @(posedge clock) begin
        if (clear) begin
            retry_write_valid <= 1'b0;
        end else begin
            retry_write_valid <= header_word_valid;
        end
    end

    always @(posedge clock) begin
        if (header_word_valid) begin
            retry_write_entry <= header_word_entry;
            retry_write_word <= header_word_index;
            retry_write_data <= header_word_data;
        end
    end

    // ------------------------------------------------------------------
    // Partner credits
    // ------------------------------------------------------------------

    reg  [4:0]  credits0;
    reg  [4:0]  credits1;
    reg  [1:0]  credit_index0;
    reg  [1:0]  credit_index1;

    // A lost LCRD shows as a jump in the rolling index
    wire [1:0]  credit_gain0;
    wire [1:0]  credit_gain1;
    wire        take0;
    wire        take1;

    assign credit_gain0 = (received_lcrd && !received_argument[2]) ? received_argument[1:0] - credit_index0 : 2'd0;
    assign credit_gain1 = (received_lcrd && received_argument[2]) ? received_argument[1:0] - credit_index1 : 2'd0;
    assign take0 = header_taken && !header_taken_class;
    assign take1 = header_taken && header_taken_class;

    always @(posedge clock) begin
        if (clear) begin
            credits0 <= 5'd0;
            credits1 <= 5'd0;
            credit_index0 <= 2'd3;
            credit_index1 <= 2'd3;
        end else begin
            credits0 <= credits0 + {3'd0, credit_gain0} - {4'd0, take0};
            credits1 <= credits1 + {3'd0, credit_gain1} - {4'd0, take1};
            if (received_lcrd && !received_argument[2]) begin
                credit_index0 <= received_argument[1:0];
            end
            if (received_lcrd && received_argument[2]) begin
                credit_index1 <= received_argument[1:0];
            end
        end
    end

    // A new header needs its class's credit and a free retry entry
    always @(posedge clock) begin
        if (clear) begin
            header_allowed <= 2'b00;
        end else begin
            header_allowed[0] <= link_active && !header_hold && unacked < 3'd4 && credits0 != 5'd0 && !header_taken;
            header_allowed[1] <= link_active && !header_hold && unacked < 3'd4 && credits1 != 5'd0 && !header_taken;
        end
    end

    // ------------------------------------------------------------------
    // Timers
    // ------------------------------------------------------------------

    reg  [13:0] pending_timer;
    reg  [13:0] credit_timer;

    // Restart the acknowledgement timer on progress
    always @(posedge clock) begin
        if (clear || unacked_sent == 3'd0 || acknowledge || header_hold) begin
            pending_timer <= 14'd0;
        end else if (pending_timer != PENDING_LIMIT) begin
            pending_timer <= pending_timer + 14'd1;
        end
    end

    assign pending_timeout = pending_timer == PENDING_LIMIT;

    // Restart the credit timer while a header waits for a missing class
    always @(posedge clock) begin
        if (clear || header_hold || !(credits0 == 5'd0 || credits1 == 5'd0) || received_lcrd) begin
            credit_timer <= 14'd0;
        end else if (credit_timer != CREDIT_LIMIT) begin
            credit_timer <= credit_timer + 14'd1;
        end
    end

    assign credit_timeout = credit_timer == CREDIT_LIMIT;

    // ------------------------------------------------------------------
    // Received headers
    // ------------------------------------------------------------------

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

    assign header_accept = !waiting;

    // Queue the answers to received headers in their order: LGOOD for a
    // good or repeated header, LBAD for a bad one
    reg  [3:0]  answer_queue [0:7];
    reg  [3:0]  answer_write;
    reg  [3:0]  answer_read;

    wire        answer_push;
    wire        answer_waiting;
    wire [3:0]  answer_head;

    assign answer_push = header_event_valid;
    assign answer_waiting = answer_write != answer_read;
    assign answer_head = answer_queue[answer_read[2:0]];

    always @(posedge clock) begin
        if (answer_push) begin
            answer_queue[answer_write[2:0]] <= {!header_event_good && !header_event_duplicate, header_event_sequence};
        end
    end

    // ------------------------------------------------------------------
    // Link commands to send
    // ------------------------------------------------------------------

    reg  [4:0]  lcrd_count0;
    reg  [4:0]  lcrd_count1;
    reg  [1:0]  lcrd_index0;
    reg  [1:0]  lcrd_index1;
    reg         repeat_wanted0;
    reg         repeat_wanted1;
    reg         alive_wanted;
    reg  [13:0] alive_timer;

    // Load the send register when it is empty: answers, LCRD, LRTY, LUP
    wire        load;
    wire        load_answer;
    wire        load_lcrd0;
    wire        load_lcrd1;
    wire        load_lrty;
    wire        load_alive;
    wire        lcrd_wanted0;
    wire        lcrd_wanted1;
    wire        lcrd_waiting;

    assign lcrd_wanted0 = repeat_wanted0 || lcrd_count0 != 5'd0;
    assign lcrd_wanted1 = repeat_wanted1 || lcrd_count1 != 5'd0;
    assign lcrd_waiting = lcrd_wanted0 || lcrd_wanted1;

    assign load = (!lc_send_valid || lc_send_ready) && link_active;
    assign load_answer = load && answer_waiting;
    assign load_lcrd0 = load && !answer_waiting && lcrd_wanted0;
    assign load_lcrd1 = load && !answer_waiting && !lcrd_wanted0 && lcrd_wanted1;
    assign load_lrty = load && !answer_waiting && !lcrd_waiting && lrty_wanted && !lrty_queued;
    assign load_alive = load && !answer_waiting && !lcrd_waiting && !(lrty_wanted && !lrty_queued) && alive_wanted;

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
            lc_send_command <= {COMMAND_LCRD, 5'd0, 1'b0, (lcrd_count0 != 5'd0) ? lcrd_index0 : lcrd_index0 - 2'd1};
        end else if (load_lcrd1) begin
            lc_send_command <= {COMMAND_LCRD, 5'd0, 1'b1, (lcrd_count1 != 5'd0) ? lcrd_index1 : lcrd_index1 - 2'd1};
        end else if (load_lrty) begin
            lc_send_command <= {COMMAND_LRTY, 8'd0};
        end else if (load_alive) begin
            lc_send_command <= {COMMAND_LUP, 8'd0};
        end
    end

    // Track LRTY from its request until the framer takes it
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
            answer_write <= 4'd0;
            answer_read <= 4'd0;
        end else begin
            if (answer_push) begin
                answer_write <= answer_write + 4'd1;
            end
            if (load_answer) begin
                answer_read <= answer_read + 4'd1;
            end
        end
    end

    // Answer every credit return with one LCRD of its class
    wire        return0;
    wire        return1;
    wire        fresh0;
    wire        fresh1;

    assign return0 = credit_return_valid && !credit_return_class;
    assign return1 = credit_return_valid && credit_return_class;
    assign fresh0 = load_lcrd0 && lcrd_count0 != 5'd0;
    assign fresh1 = load_lcrd1 && lcrd_count1 != 5'd0;

    always @(posedge clock) begin
        if (clear) begin
            lcrd_count0 <= 5'd0;
            lcrd_count1 <= 5'd0;
            lcrd_index0 <= 2'd0;
            lcrd_index1 <= 2'd0;
        end else begin
            lcrd_count0 <= lcrd_count0 + {4'd0, return0} - {4'd0, fresh0};
            lcrd_count1 <= lcrd_count1 + {4'd0, return1} - {4'd0, fresh1};
            if (fresh0) begin
                lcrd_index0 <= lcrd_index0 + 2'd1;
            end
            if (fresh1) begin
                lcrd_index1 <= lcrd_index1 + 2'd1;
            end
        end
    end

    // Repeat the count of each class after LRTY, so the partner can recover
    // credits whose LCRD was lost
    always @(posedge clock) begin
        if (clear) begin
            repeat_wanted0 <= 1'b0;
            repeat_wanted1 <= 1'b0;
        end else begin
            if (received_lrty) begin
                repeat_wanted0 <= 1'b1;
            end else if (load_lcrd0) begin
                repeat_wanted0 <= 1'b0;
            end
            if (received_lrty) begin
                repeat_wanted1 <= 1'b1;
            end else if (load_lcrd1) begin
                repeat_wanted1 <= 1'b0;
            end
        end
    end

    // Send LUP after a long time without any packet
    always @(posedge clock) begin
        if (clear || !link_active || tx_packet_start) begin
            alive_timer <= 14'd0;
        end else if (alive_timer != ALIVE_LIMIT) begin
            alive_timer <= alive_timer + 14'd1;
        end
    end

    always @(posedge clock) begin
        if (clear) begin
            alive_wanted <= 1'b0;
        end else if (alive_timer == ALIVE_LIMIT - 14'd1) begin
            alive_wanted <= 1'b1;
        end else if (load_alive || tx_packet_start) begin
            alive_wanted <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------

    always @(posedge clock) begin
        if (clear) begin
            link_idle <= 1'b0;
        end else begin
            link_idle <= unacked == 3'd0 && !header_hold && !lc_send_valid && !answer_waiting && !lcrd_waiting && !credit_return_valid && !tx_word_valid && tx_idle && rx_idle;
        end
    end

endmodule
