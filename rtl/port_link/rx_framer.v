// Receive framer

module rx_framer (
    input  wire         clock,
    input  wire         reset,
    input  wire         link_reset,

    // link words from the receive FIFO
    input  wire         rx_stream_valid,
    input  wire [31:0]  rx_stream_data,
    input  wire         rx_lanes_locked,

    // received words to the port engine
    output wire         rx_word_valid,
    output reg  [31:0]  rx_word_data,
    output wire [1:0]   rx_word_kind,
    output reg  [1:0]   rx_word_bytes,
    output reg          rx_word_error,

    // received link commands
    output reg          lc_received_valid,
    output reg  [10:0]  lc_received_command,

    // header checks with the tracker
    input  wire [2:0]   header_expected_sequence,
    input  wire         header_accept,
    output reg          header_event_valid,
    output reg          header_event_good,
    output reg          header_event_duplicate,
    output reg  [2:0]   header_event_sequence,

    // status
    output reg  [2:0]   status_event,
    output wire         rx_idle,
    output wire         rx_traffic_idle
);

    localparam [1:0] KIND_HEADER  = 2'd0;
    localparam [1:0] KIND_PAYLOAD = 2'd1;
    localparam [1:0] KIND_LAST    = 2'd2;
    localparam [1:0] KIND_ABORT   = 2'd3;

    integer i;

    wire framer_reset;

    assign framer_reset = reset | link_reset;

    // Register the stream

    reg         in_valid;
    reg  [31:0] in_data;

    always @(posedge clock) begin
        if (framer_reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= rx_stream_valid;
        end
    end

    always @(posedge clock) begin
        if (rx_stream_valid) begin
            in_data <= rx_stream_data;
        end
    end

    // Classify every byte against the token byte values
    reg  [3:0]  in_is_hp;
    reg  [3:0]  in_is_dps;
    reg  [3:0]  in_is_dpe;
    reg  [3:0]  in_is_lc;
    reg  [3:0]  in_is_f7;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            in_is_hp[i] = in_data[8 * i +: 8] == 8'h5C;
            in_is_dps[i] = in_data[8 * i +: 8] == 8'h3C;
            in_is_dpe[i] = in_data[8 * i +: 8] == 8'hFE;
            in_is_lc[i] = in_data[8 * i +: 8] == 8'h7C;
            in_is_f7[i] = in_data[8 * i +: 8] == 8'hF7;
        end
    end

    // Check CRC-5 on every 16-bit field that a rotation can select
    reg  [63:0] window_data;
    wire [4:0]  field_crc0;
    wire [4:0]  field_crc1;
    wire [4:0]  field_crc2;
    wire [4:0]  field_crc3;
    wire [15:0] field_link;
    wire [3:0]  in_crc5_ok;

    assign field_link = {in_data[7:0], window_data[63:56]};

    crc5_word u_field_crc0 (
        .data (in_data[10:0]),
        .crc  (field_crc0)
    );

    crc5_word u_field_crc1 (
        .data (in_data[18:8]),
        .crc  (field_crc1)
    );

    crc5_word u_field_crc2 (
        .data (in_data[26:16]),
        .crc  (field_crc2)
    );

    crc5_word u_field_crc3 (
        .data (field_link[10:0]),
        .crc  (field_crc3)
    );

    assign in_crc5_ok[0] = field_crc0 == in_data[15:11];
    assign in_crc5_ok[1] = field_crc1 == in_data[23:19];
    assign in_crc5_ok[2] = field_crc2 == in_data[31:27];
    assign in_crc5_ok[3] = field_crc3 == field_link[15:11];

    // Hold the last two words and their byte classes
    reg         step;
    reg  [7:0]  window_hp;
    reg  [7:0]  window_dps;
    reg  [7:0]  window_dpe;
    reg  [7:0]  window_lc;
    reg  [7:0]  window_f7;
    reg  [6:0]  window_crc5;

    always @(posedge clock) begin
        if (framer_reset) begin
            step <= 1'b0;
        end else begin
            step <= in_valid;
        end
    end

    always @(posedge clock) begin
        if (framer_reset) begin
            window_data <= 64'd0;
            window_hp <= 8'd0;
            window_dps <= 8'd0;
            window_dpe <= 8'd0;
            window_lc <= 8'd0;
            window_f7 <= 8'd0;
            window_crc5 <= 7'd0;
        end else if (in_valid) begin
            window_data <= {in_data, window_data[63:32]};
            window_hp <= {in_is_hp, window_hp[7:4]};
            window_dps <= {in_is_dps, window_dps[7:4]};
            window_dpe <= {in_is_dpe, window_dpe[7:4]};
            window_lc <= {in_is_lc, window_lc[7:4]};
            window_f7 <= {in_is_f7, window_f7[7:4]};
            window_crc5 <= {in_crc5_ok, window_crc5[5:3]};
        end
    end

    // Lock loop: rotation select, framing state, CRC-5 checks

    // One-hot state and rotation
    reg         state_between;
    reg         state_header;
    reg         state_payload;
    reg         state_crc;
    reg         state_end;
    reg         state_command;
    reg  [3:0]  rotation;
    reg  [1:0]  header_index;
    reg  [7:0]  word_count;
    reg         count_zero;
    reg         payload_allowed;
    reg         payload_required;
    reg  [3:0]  end_rotation;
    reg         end_now;

    // Header length fields, prepared off the loop from header word 0
    reg         length_ok;
    reg  [7:0]  length_words;
    reg         length_words_zero;
    reg  [1:0]  length_tail;

    // Match the four tokens at the four rotations
    reg  [3:0]  match_hp;
    reg  [3:0]  match_dps;
    reg  [3:0]  match_dpe;
    reg  [3:0]  match_lc;
    reg  [3:0]  match_any;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            match_hp[i] = window_hp[i] & window_hp[i + 1] & window_hp[i + 2] & window_f7[i + 3];
            match_dps[i] = window_dps[i] & window_dps[i + 1] & window_dps[i + 2] & window_f7[i + 3];
            match_dpe[i] = window_dpe[i] & window_dpe[i + 1] & window_dpe[i + 2] & window_f7[i + 3];
            match_lc[i] = window_lc[i] & window_lc[i + 1] & window_lc[i + 2] & window_f7[i + 3];
            match_any[i] = match_hp[i] | match_dps[i] | match_dpe[i] | match_lc[i];
        end
    end

    // At most one rotation can match, so match_any is already one-hot
    wire        match_found;
    wire        match_is_hp;
    wire        match_is_lc;
    wire        take_dps;
    wire        header_trusted;
    wire        dpe_here;
    wire        dpe_at_end;

    assign match_found = |match_any;
    assign match_is_hp = |match_hp;
    assign match_is_lc = |match_lc;
    assign take_dps = payload_allowed && header_trusted && |(match_dps & rotation);
    assign dpe_here = |(match_dpe & rotation);
    assign dpe_at_end = |(match_dpe & end_rotation);

    // Select the word and its CRC-5 results at the current rotation
    reg  [31:0] aligned;
    wire [5:0]  field_ok;
    wire        crc5_low_ok;
    wire        crc5_high_ok;

    always @(*) begin
        aligned = 32'd0;
        for (i = 0; i < 4; i = i + 1) begin
            aligned = aligned | ({32{rotation[i]}} & window_data[8 * i +: 32]);
        end
    end

    assign field_ok = {window_crc5[4], window_crc5[3], window_crc5[6], window_crc5[2:0]};
    assign crc5_low_ok = |(field_ok[3:0] & rotation);
    assign crc5_high_ok = |(field_ok[5:2] & rotation);

    // Loop outputs, registered as the exit leg
    reg         tag_header;
    reg         tag_pstart;
    reg         tag_payload;
    reg         tag_last;
    reg         tag_crc;
    reg         tag_end;
    reg         tag_error;
    reg         tag_command;

    wire        in_payload;

    assign in_payload = state_payload | state_crc | state_end | payload_required;

    always @(*) begin
        tag_header = 1'b0;
        tag_pstart = 1'b0;
        tag_payload = 1'b0;
        tag_last = 1'b0;
        tag_crc = 1'b0;
        tag_end = 1'b0;
        tag_error = 1'b0;
        tag_command = 1'b0;
        if (!rx_lanes_locked) begin
            tag_error = in_payload | state_header;
        end else if (step) begin
            tag_pstart = state_between & take_dps;
            tag_header = state_header;
            tag_payload = state_payload & !count_zero;
            tag_last = state_payload & count_zero;
            tag_crc = state_crc;
            tag_end = (state_crc & end_now & dpe_at_end) | (state_end & dpe_here);
            tag_error = (state_between & !take_dps & payload_required) | (state_crc & end_now & !dpe_at_end) | (state_end & !dpe_here);
            tag_command = state_command;
        end
    end

    // Step the framing state
    always @(posedge clock) begin
        if (framer_reset || !rx_lanes_locked) begin
            state_between <= 1'b1;
            state_header <= 1'b0;
            state_payload <= 1'b0;
            state_crc <= 1'b0;
            state_end <= 1'b0;
            state_command <= 1'b0;
        end else if (step) begin
            state_between <= (state_between & !take_dps & !match_is_hp & !match_is_lc) | (state_header & header_index == 2'd3) | (state_crc & end_now) | state_end | state_command;
            state_header <= (state_between & match_is_hp) | (state_header & header_index != 2'd3);
            state_payload <= (state_between & take_dps) | (state_payload & !count_zero);
            state_crc <= state_payload & count_zero;
            state_end <= state_crc & !end_now;
            state_command <= state_between & match_is_lc;
        end
    end

    // Expect a payload only right after a data packet header
    always @(posedge clock) begin
        if (framer_reset || !rx_lanes_locked) begin
            payload_allowed <= 1'b0;
            payload_required <= 1'b0;
        end else if (step) begin
            payload_allowed <= state_header & (header_index == 2'd3) & length_ok;
            payload_required <= state_header & (header_index == 2'd3) & length_ok & crc5_high_ok & !aligned[19];
        end
    end

    // Move the rotation to a token found elsewhere or past a short payload
    always @(posedge clock) begin
        if (framer_reset) begin
            rotation <= 4'b0001;
        end else if (step) begin
            if (state_between && match_found) begin
                rotation <= match_any;
            end else if (state_crc) begin
                rotation <= end_rotation;
            end
        end
    end

    // Count header words
    always @(posedge clock) begin
        if (framer_reset) begin
            header_index <= 2'd0;
        end else if (step) begin
            if (state_header) begin
                header_index <= header_index + 2'd1;
            end else begin
                header_index <= 2'd0;
            end
        end
    end

    // Load the payload count and end rotation at the payload token
    reg  [3:0]  tail_rotation;
    wire        tail_no_wrap;

    always @(*) begin
        case (length_tail)
            2'd1: tail_rotation = {rotation[2:0], rotation[3]};
            2'd2: tail_rotation = {rotation[1:0], rotation[3:2]};
            2'd3: tail_rotation = {rotation[0], rotation[3:1]};
            default: tail_rotation = rotation;
        endcase
    end

    assign tail_no_wrap = ((length_tail == 2'd1) & !rotation[3]) | ((length_tail == 2'd2) & (rotation[0] | rotation[1])) | ((length_tail == 2'd3) & rotation[0]);

    always @(posedge clock) begin
        if (framer_reset) begin
            word_count <= 8'd0;
            count_zero <= 1'b0;
            end_rotation <= 4'b0001;
            end_now <= 1'b0;
        end else if (step) begin
            if (state_between) begin
                word_count <= length_words;
                count_zero <= length_words_zero;
                end_rotation <= tail_rotation;
                end_now <= tail_no_wrap;
            end else if (state_payload) begin
                word_count <= word_count - 8'd1;
                count_zero <= word_count == 8'd1;
            end
        end
    end

    // Register the loop outputs
    reg         a_header;
    reg  [1:0]  a_index;
    reg         a_pstart;
    reg         a_payload;
    reg         a_last;
    reg         a_crc;
    reg         a_end;
    reg         a_error;
    reg         a_command;
    reg  [31:0] a_word;
    reg         a_crc5_low_ok;
    reg         a_crc5_high_ok;
    reg  [1:0]  a_tail;

    always @(posedge clock) begin
        if (framer_reset) begin
            a_header <= 1'b0;
            a_pstart <= 1'b0;
            a_payload <= 1'b0;
            a_last <= 1'b0;
            a_crc <= 1'b0;
            a_end <= 1'b0;
            a_error <= 1'b0;
            a_command <= 1'b0;
        end else begin
            a_header <= tag_header;
            a_pstart <= tag_pstart;
            a_payload <= tag_payload;
            a_last <= tag_last;
            a_crc <= tag_crc;
            a_end <= tag_end;
            a_error <= tag_error;
            a_command <= tag_command;
        end
    end

    always @(posedge clock) begin
        if (step) begin
            a_index <= header_index;
            a_word <= aligned;
            a_crc5_low_ok <= crc5_low_ok;
            a_crc5_high_ok <= crc5_high_ok;
            a_tail <= length_tail;
        end
    end

    // Prepare the length fields of a data packet header
    wire [15:0] a_length;
    wire [7:0]  a_length_words;

    assign a_length = a_word[31:16];
    assign a_length_words = a_length[9:2] - {7'd0, a_length[1:0] == 2'd0};

    always @(posedge clock) begin
        if (framer_reset) begin
            length_ok <= 1'b0;
            length_words <= 8'd0;
            length_words_zero <= 1'b0;
            length_tail <= 2'd0;
        end else if (a_header && a_index == 2'd0) begin
            length_ok <= (a_word[4:0] == 5'b01000) && (a_length != 16'd0) && (a_length <= 16'd1024);
            length_words <= a_length_words;
            length_words_zero <= a_length_words == 8'd0;
            length_tail <= a_length[1:0];
        end
    end

    // Header and payload checks

    // Run the header CRC-16 over words 0 to 2
    reg  [15:0] header_crc;
    wire [15:0] header_crc_base;
    wire [15:0] header_crc_next;

    assign header_crc_base = (a_index == 2'd0) ? 16'hFFFF : header_crc;

    crc16_step u_header_crc (
        .crc_in  (header_crc_base),
        .data    (a_word),
        .crc_out (header_crc_next)
    );

    always @(posedge clock) begin
        if (a_header && a_index != 2'd3) begin
            header_crc <= header_crc_next;
        end
    end

    // Keep the word 0 fields until the verdict
    reg         header_dph;
    reg         header_has_payload;
    reg         header_too_long;

    always @(posedge clock) begin
        if (a_header && a_index == 2'd0) begin
            header_dph <= a_word[4:0] == 5'b01000;
            header_has_payload <= a_length != 16'd0;
            header_too_long <= a_length > 16'd1024;
        end
    end

    // Judge the header on word 3
    wire        verdict_valid;
    wire        verdict_crc_good;
    wire        verdict_good;
    wire        verdict_opens;

    assign verdict_valid = a_header && a_index == 2'd3;
    assign verdict_crc_good = ((header_crc ^ 16'hFFFF) == a_word[15:0]) && a_crc5_high_ok;
    // Trust a payload length only from a header that passed its CRCs; the
    // payload token can follow word 3 at once, so the fresh verdict is used
    reg         header_trusted_hold;

    assign header_trusted = verdict_valid ? verdict_crc_good : header_trusted_hold;

    always @(posedge clock) begin
        if (framer_reset) begin
            header_trusted_hold <= 1'b0;
        end else begin
            header_trusted_hold <= header_trusted;
        end
    end

    // A header one to four behind the expected number is a replay of one
    // already taken; any other number, a failed CRC or a payload over 1024
    // bytes is bad. A delayed header carries no payload, so its length is
    // not checked, which also keeps its replays from failing again.
    wire [2:0]  sequence_distance;
    wire        verdict_bad;

    assign sequence_distance = header_expected_sequence - a_word[18:16];
    assign verdict_bad = !verdict_crc_good || (header_dph && header_too_long && !a_word[19]) || sequence_distance > 3'd4;
    assign verdict_good = !verdict_bad && header_accept && sequence_distance == 3'd0;
    assign verdict_opens = header_dph && header_has_payload && !a_word[19];

    // Run the payload CRC-32 over payload and CRC bytes
    reg  [31:0] payload_crc;
    wire [31:0] payload_crc_word;
    wire [31:0] payload_crc_1;
    wire [31:0] payload_crc_2;
    wire [31:0] payload_crc_3;

    crc32_step #(.BYTES(4)) u_payload_crc_4 (
        .crc_in  (payload_crc),
        .data    (a_word),
        .crc_out (payload_crc_word)
    );

    crc32_step #(.BYTES(1)) u_payload_crc_1 (
        .crc_in  (payload_crc),
        .data    (a_word),
        .crc_out (payload_crc_1)
    );

    crc32_step #(.BYTES(2)) u_payload_crc_2 (
        .crc_in  (payload_crc),
        .data    (a_word),
        .crc_out (payload_crc_2)
    );

    crc32_step #(.BYTES(3)) u_payload_crc_3 (
        .crc_in  (payload_crc),
        .data    (a_word),
        .crc_out (payload_crc_3)
    );

    always @(posedge clock) begin
        if (a_pstart) begin
            payload_crc <= 32'hFFFF_FFFF;
        end else if (a_payload || a_last || (a_crc && a_tail == 2'd0)) begin
            payload_crc <= payload_crc_word;
        end else if (a_crc && a_tail == 2'd1) begin
            payload_crc <= payload_crc_1;
        end else if (a_crc && a_tail == 2'd2) begin
            payload_crc <= payload_crc_2;
        end else if (a_crc) begin
            payload_crc <= payload_crc_3;
        end
    end

    // Track a payload owed to the engine and hold its last word
    reg         owed;
    reg         finish;
    reg  [31:0] last_word;
    reg  [1:0]  last_bytes;

    wire        abort_now;

    assign abort_now = owed && a_error;

    always @(posedge clock) begin
        if (framer_reset) begin
            owed <= 1'b0;
            finish <= 1'b0;
        end else if (abort_now || finish) begin
            owed <= 1'b0;
            finish <= 1'b0;
        end else if (verdict_valid && verdict_good && verdict_opens) begin
            owed <= 1'b1;
        end else if (owed && a_end) begin
            finish <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (a_last) begin
            last_word <= a_word;
            last_bytes <= a_tail - 2'd1;
        end
    end

    // Choose this cycle's queue write
    reg         write_valid;
    reg         write_commit;
    reg  [37:0] write_entry;

    always @(*) begin
        write_valid = 1'b0;
        write_commit = 1'b1;
        write_entry = {1'b0, 1'b0, 2'd0, KIND_HEADER, a_word};
        if (abort_now) begin
            write_valid = 1'b1;
            write_entry = {1'b0, 1'b0, 2'd0, KIND_ABORT, 32'd0};
        end else if (finish) begin
            write_valid = 1'b1;
            write_entry = {1'b0, payload_crc != 32'hDEBB_20E3, last_bytes, KIND_LAST, last_word};
        end else if (a_header) begin
            write_valid = 1'b1;
            write_commit = verdict_valid && verdict_good;
            write_entry = {verdict_valid && verdict_opens, 1'b0, 2'd0, KIND_HEADER, a_word};
        end else if (a_payload && owed) begin
            write_valid = 1'b1;
            write_entry = {1'b0, 1'b0, 2'd3, KIND_PAYLOAD, a_word};
        end
    end

    // Output queue with a commit point for unchecked header words

    reg  [37:0] queue [0:7];
    reg  [3:0]  write_pointer;
    reg  [3:0]  commit_pointer;
    reg  [3:0]  read_pointer;

    wire        queue_ready;

    assign queue_ready = read_pointer != commit_pointer;

    always @(posedge clock) begin
        if (write_valid) begin
            queue[write_pointer[2:0]] <= write_entry;
        end
    end

    // Drop unchecked header words on a failed check or a header cut short;
    // a link reset empties the queue
    always @(posedge clock) begin
        if (framer_reset) begin
            write_pointer <= 4'd0;
            commit_pointer <= 4'd0;
        end else if (write_valid && write_commit) begin
            write_pointer <= write_pointer + 4'd1;
            commit_pointer <= write_pointer + 4'd1;
        end else if (write_valid && verdict_valid) begin
            write_pointer <= commit_pointer;
        end else if (write_valid) begin
            write_pointer <= write_pointer + 4'd1;
        end else if (a_error) begin
            write_pointer <= commit_pointer;
        end
    end

    always @(posedge clock) begin
        if (framer_reset) begin
            read_pointer <= 4'd0;
        end else if (queue_ready) begin
            read_pointer <= read_pointer + 4'd1;
        end
    end

    // Register the outputs
    wire [37:0] queue_head;
    reg         out_valid;
    reg  [1:0]  out_kind;
    reg         out_opens;

    assign queue_head = queue[read_pointer[2:0]];

    always @(posedge clock) begin
        if (framer_reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= queue_ready;
        end
    end

    always @(posedge clock) begin
        if (queue_ready) begin
            rx_word_data <= queue_head[31:0];
            out_kind <= queue_head[33:32];
            rx_word_bytes <= queue_head[35:34];
            rx_word_error <= queue_head[36];
            out_opens <= queue_head[37];
        end
    end

    // Follow the payload that the engine has open
    reg         engine_open;

    always @(posedge clock) begin
        if (framer_reset) begin
            engine_open <= 1'b0;
        end else if (out_valid && out_opens) begin
            engine_open <= 1'b1;
        end else if (out_valid && out_kind[1]) begin
            engine_open <= 1'b0;
        end
    end

    // In the first cycle of a link reset, end an open payload with an abort and
    // hold back any other word
    assign rx_word_valid = link_reset ? engine_open : out_valid;
    assign rx_word_kind = link_reset ? KIND_ABORT : out_kind;

    // Report link commands, header verdicts and errors
    always @(posedge clock) begin
        if (framer_reset) begin
            lc_received_valid <= 1'b0;
            header_event_valid <= 1'b0;
            status_event <= 3'd0;
        end else begin
            lc_received_valid <= a_command && (a_crc5_low_ok || a_crc5_high_ok);
            header_event_valid <= verdict_valid && header_accept;
            status_event[0] <= verdict_valid && header_accept && verdict_bad;
            status_event[1] <= finish && !abort_now && payload_crc != 32'hDEBB_20E3;
            status_event[2] <= a_command && !a_crc5_low_ok && !a_crc5_high_ok;
        end
    end

    always @(posedge clock) begin
        if (a_command) begin
            lc_received_command <= a_crc5_low_ok ? a_word[10:0] : a_word[26:16];
        end
        if (verdict_valid) begin
            header_event_good <= verdict_good;
            header_event_duplicate <= !verdict_bad && !verdict_good;
            header_event_sequence <= a_word[18:16];
        end
    end

    assign rx_idle = state_between && !payload_required && !owed && (read_pointer == write_pointer) && !out_valid;

    // Count a link command as traffic once it is known not to be an LUP
    wire        a_alive;

    assign a_alive = (a_crc5_low_ok ? a_word[10:8] : a_word[26:24]) == 3'd7 && (a_crc5_low_ok || a_crc5_high_ok);

    assign rx_traffic_idle = (state_between || state_command) && !payload_required && !owed &&
                             (read_pointer == write_pointer) && !out_valid && !(a_command && !a_alive);

endmodule
