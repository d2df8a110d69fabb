// Transmit framer

module tx_framer (
    input  wire         clock,
    input  wire         reset,
    input  wire         link_reset,

    // transmit words from the port engine
    input  wire         tx_word_valid,
    input  wire [31:0]  tx_word_data,
    input  wire [1:0]   tx_word_kind,
    input  wire [1:0]   tx_word_bytes,
    output wire         tx_word_ready,

    // link state and power-management commands
    input  wire         link_active,
    input  wire         pm_send_valid,
    input  wire [10:0]  pm_send_command,
    output wire         pm_send_ready,

    // tracker link commands
    input  wire         lc_send_valid,
    input  wire [10:0]  lc_send_command,
    output wire         lc_send_ready,

    // new headers with the tracker
    input  wire [1:0]   header_allowed,
    input  wire [2:0]   header_sequence,
    output wire         header_taken,
    output wire         header_taken_class,
    output reg          header_waiting,
    output reg          header_waiting_class,
    output wire         header_pending,
    output reg          header_word_valid,
    output reg  [1:0]   header_word_entry,
    output reg  [1:0]   header_word_index,
    output reg  [31:0]  header_word_data,

    // replayed headers from the retry entries
    input  wire         replay_valid,
    input  wire [114:0] replay_data,
    output wire         replay_sent,

    // link stream to the transmit FIFO
    output reg          tx_stream_valid,
    output reg  [31:0]  tx_stream_data,
    input  wire         tx_stream_ready,

    // activity
    output wire         tx_packet_start,
    output wire         tx_idle,
    output wire         tx_traffic_idle
);

    localparam [31:0] TOKEN_HPSTART  = 32'hF75C_5C5C;
    localparam [31:0] TOKEN_DPPSTART = 32'hF73C_3C3C;
    localparam [31:0] TOKEN_DPPEND   = 32'hF7FE_FEFE;
    localparam [31:0] TOKEN_LCSTART  = 32'hF77C_7C7C;

    localparam [1:0] INTAKE_DW0     = 2'd0;
    localparam [1:0] INTAKE_DW1     = 2'd1;
    localparam [1:0] INTAKE_DW2     = 2'd2;
    localparam [1:0] INTAKE_PAYLOAD = 2'd3;

    localparam [3:0] SEND_SLOT     = 4'd0;
    localparam [3:0] SEND_COMMAND  = 4'd1;
    localparam [3:0] SEND_HEADER0  = 4'd2;
    localparam [3:0] SEND_HEADER1  = 4'd3;
    localparam [3:0] SEND_HEADER2  = 4'd4;
    localparam [3:0] SEND_HEADER3  = 4'd5;
    localparam [3:0] SEND_DPPSTART = 4'd6;
    localparam [3:0] SEND_PAYLOAD  = 4'd7;
    localparam [3:0] SEND_CRC      = 4'd8;
    localparam [3:0] SEND_DPPEND   = 4'd9;

    wire framer_reset;

    assign framer_reset = reset | link_reset;

    reg  [3:0]  send;
    reg         advance;
    reg         unit_valid;
    wire        step;
    wire        header_done;

    // Engine word intake

    reg  [1:0]  intake;
    reg         intake_payload;
    reg         buffer_full;
    reg  [31:0] buffer_word0;
    reg  [31:0] buffer_word1;
    reg  [31:0] buffer_word2;
    reg  [2:0]  buffer_sequence;

    // Payload words wait in two entries, so the ready output is a register
    reg  [34:0] queue0;
    reg  [34:0] queue1;
    reg  [1:0]  queue_count;

    wire        take;
    wire        take_last;
    wire        offered_payload_class;
    wire        pop;

    assign take = tx_word_valid && tx_word_ready;
    assign take_last = take && tx_word_kind == 2'd2;
    assign offered_payload_class = (tx_word_data[4:0] == 5'b01000) && (tx_word_data[31:16] != 16'd0);
    assign pop = step && (send == SEND_PAYLOAD);

    // Follow the engine's packet structure; after a link reset the engine
    // starts again with a header
    reg  [1:0]  intake_next;

    always @(*) begin
        intake_next = intake;
        if (take) begin
            case (intake)
                INTAKE_DW0: intake_next = INTAKE_DW1;
                INTAKE_DW1: intake_next = INTAKE_DW2;
                INTAKE_DW2: intake_next = intake_payload ? INTAKE_PAYLOAD : INTAKE_DW0;
                default: intake_next = take_last ? INTAKE_DW0 : INTAKE_PAYLOAD;
            endcase
        end
    end

    always @(posedge clock) begin
        if (framer_reset) begin
            intake <= INTAKE_DW0;
            intake_payload <= 1'b0;
        end else begin
            intake <= intake_next;
            if (take && intake == INTAKE_DW0) begin
                intake_payload <= offered_payload_class;
            end
        end
    end

    // Buffer the three header words
    always @(posedge clock) begin
        if (take && intake == INTAKE_DW0) begin
            buffer_word0 <= tx_word_data;
            buffer_sequence <= header_sequence;
        end
        if (take && intake == INTAKE_DW1) begin
            buffer_word1 <= tx_word_data;
        end
        if (take && intake == INTAKE_DW2) begin
            buffer_word2 <= tx_word_data;
        end
    end

    wire        buffer_full_next;

    assign buffer_full_next = (take && intake == INTAKE_DW2) || (buffer_full && !header_done);

    always @(posedge clock) begin
        if (framer_reset) begin
            buffer_full <= 1'b0;
        end else begin
            buffer_full <= buffer_full_next;
        end
    end

    // The tracker numbers a header in the cycle its first word is taken
    assign header_taken = take && intake == INTAKE_DW0;
    assign header_taken_class = offered_payload_class;

    // Tell the tracker of a header offered and not taken, for its credit timer
    always @(posedge clock) begin
        if (framer_reset) begin
            header_waiting <= 1'b0;
            header_waiting_class <= 1'b0;
        end else begin
            header_waiting <= tx_word_valid && intake == INTAKE_DW0 && !take;
            if (tx_word_valid) begin
                header_waiting_class <= offered_payload_class;
            end
        end
    end

    // A taken header goes out before a replay's LRTY
    assign header_pending = buffer_full || intake != INTAKE_DW0;

    // Queue payload words
    wire        push;
    wire [1:0]  queue_count_next;

    assign push = take && intake == INTAKE_PAYLOAD;
    assign queue_count_next = framer_reset ? 2'd0 : queue_count + {1'b0, push} - {1'b0, pop};

    always @(posedge clock) begin
        queue_count <= queue_count_next;
    end

    always @(posedge clock) begin
        if (pop) begin
            queue0 <= (queue_count == 2'd2) ? queue1 : {take_last, tx_word_bytes, tx_word_data};
        end else if (push && queue_count == 2'd0) begin
            queue0 <= {take_last, tx_word_bytes, tx_word_data};
        end
        if (push) begin
            queue1 <= {take_last, tx_word_bytes, tx_word_data};
        end
    end

    // Ready for the next cycle: a header needs its class allowed and an empty buffer.
    // Both outcomes of this cycle's take are formed first, so the late valid only selects.
    reg  [1:0]  intake_taken;
    reg         ready_taken;
    reg         ready_kept;
    wire        queue_full_taken;
    wire        queue_full_kept;
    wire        ready_next;

    always @(*) begin
        case (intake)
            INTAKE_DW0: intake_taken = INTAKE_DW1;
            INTAKE_DW1: intake_taken = INTAKE_DW2;
            INTAKE_DW2: intake_taken = intake_payload ? INTAKE_PAYLOAD : INTAKE_DW0;
            default: intake_taken = (tx_word_kind == 2'd2) ? INTAKE_DW0 : INTAKE_PAYLOAD;
        endcase
    end

    assign queue_full_taken = (intake == INTAKE_PAYLOAD) ? (queue_count == 2'd1 && !pop) : (queue_count == 2'd2 && !pop);
    assign queue_full_kept = queue_count == 2'd2 && !pop;

    always @(*) begin
        case (intake_taken)
            INTAKE_DW0: ready_taken = 1'b0;
            INTAKE_DW1: ready_taken = 1'b1;
            INTAKE_DW2: ready_taken = 1'b1;
            default: ready_taken = !queue_full_taken;
        endcase
    end

    always @(*) begin
        case (intake)
            INTAKE_DW0: ready_kept = tx_word_valid && !(buffer_full && !header_done) && header_allowed[offered_payload_class];
            INTAKE_DW1: ready_kept = 1'b1;
            INTAKE_DW2: ready_kept = 1'b1;
            default: ready_kept = !queue_full_kept;
        endcase
    end

    assign ready_next = !framer_reset && (take ? ready_taken : ready_kept);

    reg         ready;

    reg         ready_header;
    reg         ready_class;

    always @(posedge clock) begin
        if (framer_reset) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    always @(posedge clock) begin
        ready_header <= intake_next == INTAKE_DW0;
        ready_class <= offered_payload_class;
    end

    // Take nothing in the first cycle of a reset either, and recheck the
    // tracker's registered state for a header, which may have changed
    assign tx_word_ready = ready && !framer_reset && (!ready_header || header_allowed[ready_class]);

    // Hold a returned retry entry

    reg         replay_full;
    reg  [114:0] replay_entry;

    always @(posedge clock) begin
        if (replay_valid) begin
            replay_entry <= replay_data;
        end
    end

    // Packet sequencer

    reg         source_replay;
    reg  [10:0] command;
    reg  [15:0] header_crc;
    reg  [31:0] payload_crc;

    wire        want_pm;
    wire        want_lc;
    wire        alive_only;
    wire        want_replay;
    wire        want_new;
    wire        want_header;
    wire        choose_command;
    wire        choose_header;

    assign want_pm = pm_send_valid;
    assign want_lc = lc_send_valid && link_active;
    assign want_replay = replay_full && link_active;
    assign want_new = buffer_full && link_active && (!intake_payload || queue_count != 2'd0);
    assign want_header = want_replay || want_new;
    assign alive_only = lc_send_command[10:8] == 3'd7;

    // Link commands go first, LUP last: they are short, and a credit or an
    // acknowledgement that waits behind a payload stalls the partner
    assign choose_command = want_pm || (want_lc && !(alive_only && want_header));
    assign choose_header = want_header && !choose_command;

    always @(*) begin
        advance = !tx_stream_valid || tx_stream_ready;
    end

    // Take no command while in reset
    wire        slot_step;

    assign slot_step = advance && (send == SEND_SLOT) && !framer_reset;
    assign pm_send_ready = slot_step && choose_command && want_pm;
    assign lc_send_ready = slot_step && choose_command && !want_pm;
    assign tx_packet_start = slot_step && (choose_command || choose_header);

    // Run the header CRC-16 over the buffered words as they go out
    reg  [31:0] header_word;
    wire [15:0] header_crc_base;
    wire [15:0] header_crc_next;

    always @(*) begin
        case (send)
            SEND_HEADER0: header_word = buffer_word0;
            SEND_HEADER1: header_word = buffer_word1;
            default: header_word = buffer_word2;
        endcase
    end

    assign header_crc_base = (send == SEND_HEADER0) ? 16'hFFFF : header_crc;

    crc16_step u_header_crc (
        .crc_in  (header_crc_base),
        .data    (header_word),
        .crc_out (header_crc_next)
    );

    always @(posedge clock) begin
        if (step && (send == SEND_HEADER0 || send == SEND_HEADER1 || send == SEND_HEADER2)) begin
            header_crc <= header_crc_next;
        end
    end

    // Form the LCW and the link command word
    wire [10:0] header_lcw;
    wire [4:0]  header_lcw_crc;
    wire [15:0] header_check;
    wire [4:0]  command_crc;

    assign header_lcw = source_replay ? {7'd0, 1'b1, replay_entry[114:112]} : {7'd0, 1'b0, buffer_sequence};
    assign header_check = source_replay ? replay_entry[111:96] : (header_crc ^ 16'hFFFF);

    crc5_word u_lcw_crc (
        .data (header_lcw),
        .crc  (header_lcw_crc)
    );

    crc5_word u_command_crc (
        .data (command),
        .crc  (command_crc)
    );

    // Run the payload CRC-32 over the queued words as they go out
    wire [31:0] queue_data;
    wire [1:0]  queue_bytes;
    wire        queue_last;
    wire [31:0] payload_crc_4;
    wire [31:0] payload_crc_1;
    wire [31:0] payload_crc_2;
    wire [31:0] payload_crc_3;
    reg  [31:0] payload_crc_next;

    assign queue_data = queue0[31:0];
    assign queue_bytes = queue0[33:32];
    assign queue_last = queue0[34];

    crc32_step #(.BYTES(4)) u_payload_crc_4 (
        .crc_in  (payload_crc),
        .data    (queue_data),
        .crc_out (payload_crc_4)
    );

    crc32_step #(.BYTES(1)) u_payload_crc_1 (
        .crc_in  (payload_crc),
        .data    (queue_data),
        .crc_out (payload_crc_1)
    );

    crc32_step #(.BYTES(2)) u_payload_crc_2 (
        .crc_in  (payload_crc),
        .data    (queue_data),
        .crc_out (payload_crc_2)
    );

    crc32_step #(.BYTES(3)) u_payload_crc_3 (
        .crc_in  (payload_crc),
        .data    (queue_data),
        .crc_out (payload_crc_3)
    );

    always @(*) begin
        if (!queue_last) begin
            payload_crc_next = payload_crc_4;
        end else begin
            case (queue_bytes)
                2'd0: payload_crc_next = payload_crc_1;
                2'd1: payload_crc_next = payload_crc_2;
                2'd2: payload_crc_next = payload_crc_3;
                default: payload_crc_next = payload_crc_4;
            endcase
        end
    end

    always @(posedge clock) begin
        if (send == SEND_DPPSTART) begin
            payload_crc <= 32'hFFFF_FFFF;
        end else if (pop) begin
            payload_crc <= payload_crc_next;
        end
    end

    // Pick this cycle's unit: four bytes, or fewer at the end of a payload
    reg  [31:0] unit_data;
    reg  [1:0]  unit_bytes;

    always @(*) begin
        unit_valid = 1'b1;
        unit_bytes = 2'd3;
        unit_data = 32'd0;
        case (send)
            SEND_SLOT: begin
                if (choose_command) begin
                    unit_data = TOKEN_LCSTART;
                end else if (choose_header) begin
                    unit_data = TOKEN_HPSTART;
                end
            end
            SEND_COMMAND: unit_data = {command_crc, command, command_crc, command};
            SEND_HEADER0: unit_data = source_replay ? replay_entry[31:0] : buffer_word0;
            SEND_HEADER1: unit_data = source_replay ? replay_entry[63:32] : buffer_word1;
            SEND_HEADER2: unit_data = source_replay ? replay_entry[95:64] : buffer_word2;
            SEND_HEADER3: unit_data = {header_lcw_crc, header_lcw, header_check};
            SEND_DPPSTART: unit_data = TOKEN_DPPSTART;
            SEND_PAYLOAD: begin
                unit_valid = queue_count != 2'd0;
                unit_data = queue_data;
                unit_bytes = queue_last ? queue_bytes : 2'd3;
            end
            SEND_CRC: unit_data = payload_crc ^ 32'hFFFF_FFFF;
            default: unit_data = TOKEN_DPPEND;
        endcase
    end

    assign step = advance && unit_valid;

    always @(posedge clock) begin
        if (framer_reset) begin
            send <= SEND_SLOT;
        end else if (step) begin
            case (send)
                SEND_SLOT: begin
                    if (choose_command) begin
                        send <= SEND_COMMAND;
                    end else if (choose_header) begin
                        send <= SEND_HEADER0;
                    end
                end
                SEND_COMMAND: send <= SEND_SLOT;
                SEND_HEADER0: send <= SEND_HEADER1;
                SEND_HEADER1: send <= SEND_HEADER2;
                SEND_HEADER2: send <= SEND_HEADER3;
                SEND_HEADER3: send <= (!source_replay && intake_payload) ? SEND_DPPSTART : SEND_SLOT;
                SEND_DPPSTART: send <= SEND_PAYLOAD;
                SEND_PAYLOAD: send <= queue_last ? SEND_CRC : SEND_PAYLOAD;
                SEND_CRC: send <= SEND_DPPEND;
                default: send <= SEND_SLOT;
            endcase
        end
    end

    // Latch the chosen command and header source
    always @(posedge clock) begin
        if (framer_reset) begin
            source_replay <= 1'b0;
        end else if (step && send == SEND_SLOT && choose_header) begin
            source_replay <= want_replay;
        end
    end

    always @(posedge clock) begin
        if (step && send == SEND_SLOT && choose_command) begin
            command <= want_pm ? pm_send_command : lc_send_command;
        end
    end

    // Free the header buffer or the replay register after word 3
    assign header_done = step && (send == SEND_HEADER3) && !source_replay;
    assign replay_sent = step && (send == SEND_HEADER3) && source_replay;

    always @(posedge clock) begin
        if (framer_reset) begin
            replay_full <= 1'b0;
        end else if (replay_valid) begin
            replay_full <= 1'b1;
        end else if (replay_sent) begin
            replay_full <= 1'b0;
        end
    end

    // Report the words of each new header for its retry entry
    wire new_header_word;

    assign new_header_word = step && !source_replay && (send == SEND_HEADER0 || send == SEND_HEADER1 || send == SEND_HEADER2 || send == SEND_HEADER3);

    always @(posedge clock) begin
        if (framer_reset) begin
            header_word_valid <= 1'b0;
        end else begin
            header_word_valid <= new_header_word;
        end
    end

    // The entry and word numbers address the top's header store in every
    // cycle, so they start from a defined value and change only with a word
    always @(posedge clock) begin
        if (framer_reset) begin
            header_word_entry <= 2'd0;
            header_word_index <= 2'd0;
        end else if (new_header_word) begin
            header_word_entry <= buffer_sequence[1:0];
            header_word_index <= send[1:0] - 2'd2;
        end
    end

    always @(posedge clock) begin
        if (step) begin
            header_word_data <= unit_data;
        end
    end

    // Pack units into words at the current rotation

    reg  [1:0]  rotation;
    reg  [23:0] residual;
    reg         residual_idle;
    reg  [55:0] combined;
    wire [2:0]  combined_bytes;
    wire        combined_full;

    always @(*) begin
        case (rotation)
            2'd0: combined = {24'd0, unit_data};
            2'd1: combined = {16'd0, unit_data, residual[7:0]};
            2'd2: combined = {8'd0, unit_data, residual[15:0]};
            default: combined = {unit_data, residual[23:0]};
        endcase
    end

    assign combined_bytes = {1'b0, rotation} + {1'b0, unit_bytes} + 3'd1;
    assign combined_full = combined_bytes[2];

    always @(posedge clock) begin
        if (framer_reset) begin
            tx_stream_valid <= 1'b0;
            rotation <= 2'd0;
            residual_idle <= 1'b1;
        end else if (advance) begin
            tx_stream_valid <= unit_valid && combined_full;
            if (unit_valid) begin
                rotation <= combined_bytes[1:0];
                residual_idle <= (send == SEND_SLOT) && !choose_command && !choose_header;
            end
        end
    end

    always @(posedge clock) begin
        if (step) begin
            if (combined_full) begin
                tx_stream_data <= combined[31:0];
                residual <= combined[55:32];
            end else begin
                residual <= combined[23:0];
            end
        end
    end

    assign tx_idle = (send == SEND_SLOT) && !buffer_full && !replay_full && (intake == INTAKE_DW0) && (residual_idle || rotation == 2'd0);

    // Note an LUP as the last unit taken, which leaves the link quiet
    reg         alive_unit;

    always @(posedge clock) begin
        if (framer_reset) begin
            alive_unit <= 1'b0;
        end else if (slot_step) begin
            alive_unit <= lc_send_ready && alive_only;
        end
    end

    assign tx_traffic_idle = !buffer_full && !replay_full && (intake == INTAKE_DW0) &&
                             (alive_unit || ((send == SEND_SLOT) && (residual_idle || rotation == 2'd0)));

endmodule
