// Lane elastic buffer

module elastic_buffer #(
    parameter ELASTIC_DEPTH = 12
) (
    // lane clock side
    input  wire        write_clock,
    input  wire        write_reset,
    input  wire        write_valid,
    input  wire [31:0] write_data,
    input  wire [1:0]  write_kind,

    // transmit clock side
    input  wire        read_clock,
    input  wire        read_reset,
    input  wire        read_enable,
    input  wire        read_hold,
    input  wire        read_allow,
    input  wire        skp_add,
    input  wire        skp_drop,
    input  wire [4:0]  restart_skip,
    output reg         read_valid,
    output reg  [31:0] read_data,
    output reg  [1:0]  read_kind,
    output reg  [4:0]  fill
);

    function integer width_of;
        input integer count;
        begin
            width_of = 1;
            while ((1 << width_of) < count) begin
                width_of = width_of + 1;
            end
        end
    endfunction

    // Pointers run through the middle of a reflected Gray code, which is
    // symmetric about its centre, so the wrap also changes one bit.
    localparam LENGTH      = 2 * ELASTIC_DEPTH;
    localparam WIDTH       = width_of(LENGTH);
    localparam INDEX_WIDTH = width_of(ELASTIC_DEPTH);
    localparam OFFSET      = ((1 << WIDTH) - LENGTH) / 2;
    localparam START_FILL  = 1;

    localparam [1:0] KIND_SKP     = 2'd2;
    localparam [1:0] KIND_SKP_END = 2'd3;

    function [WIDTH-1:0] gray_of;
        input [WIDTH-1:0] position;
        reg   [WIDTH-1:0] code;
        begin
            code = position + OFFSET[WIDTH-1:0];
            gray_of = code ^ (code >> 1);
        end
    endfunction

    function [WIDTH-1:0] position_of;
        input [WIDTH-1:0] gray;
        reg   [WIDTH-1:0] code;
        integer           i;
        begin
            code[WIDTH-1] = gray[WIDTH-1];
            for (i = WIDTH - 2; i >= 0; i = i - 1) begin
                code[i] = code[i+1] ^ gray[i];
            end
            position_of = code - OFFSET[WIDTH-1:0];
        end
    endfunction

    function [WIDTH-1:0] distance;
        input [WIDTH-1:0] ahead;
        input [WIDTH-1:0] behind;
        reg   [WIDTH:0]   difference;
        begin
            difference = {1'b0, ahead} - {1'b0, behind};
            if (difference[WIDTH]) begin
                difference = difference + LENGTH[WIDTH:0];
            end
            distance = difference[WIDTH-1:0];
        end
    endfunction

    function [WIDTH-1:0] position_from;
        input                   lap;
        input [INDEX_WIDTH-1:0] index;
        begin
            position_from = {1'b0, index};
            if (lap) begin
                position_from = position_from + ELASTIC_DEPTH[WIDTH-1:0];
            end
        end
    endfunction

    localparam [WIDTH-1:0] RESET_GRAY = gray_of({WIDTH{1'b0}});
    localparam integer           LAST_ENTRY = ELASTIC_DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST_ENTRY[INDEX_WIDTH-1:0];

    // Entries: write lap, kind, word
    reg [34:0] entries [0:ELASTIC_DEPTH-1];

    // Write side

    // The lane cannot be stalled, and a full flag would see the read pointer
    // late and refuse words below the depth. Writes always go in, and the
    // read side finds an overwritten entry by its lap.
    reg [INDEX_WIDTH-1:0] write_index;
    reg                   write_lap;
    reg [WIDTH-1:0]       write_gray;

    // Step the write pointer
    wire                   write_wrap       = (write_index == LAST_INDEX);
    wire [INDEX_WIDTH-1:0] write_index_next = write_wrap ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
    wire                   write_lap_next   = write_lap ^ write_wrap;
    wire [WIDTH-1:0]       write_gray_next  = gray_of(position_from(write_lap_next, write_index_next));

    always @(posedge write_clock) begin
        if (write_reset) begin
            write_index <= {INDEX_WIDTH{1'b0}};
            write_lap <= 1'b0;
            write_gray <= RESET_GRAY;
        end else if (write_valid) begin
            write_index <= write_index_next;
            write_lap <= write_lap_next;
            write_gray <= write_gray_next;
        end
    end

    always @(posedge write_clock) begin
        if (write_valid) begin
            entries[write_index] <= {write_lap, write_kind, write_data};
        end
    end

    // Check that the write pointer changes one bit a step. The check waits
    // for a pointer that matches its index, since a start from random state
    // holds no valid code until the first reset.
    wire [WIDTH-1:0] write_step        = write_gray ^ write_gray_next;
    wire             write_step_single = (write_step != 0) && ((write_step & (write_step - 1'b1)) == 0);
    wire             write_code_valid  = (write_gray == gray_of(position_from(write_lap, write_index)));

    always @(posedge write_clock) begin
        if (!write_reset && write_valid && write_code_valid) begin
            assert (write_step_single);
        end
    end

    // Read side

    reg [INDEX_WIDTH-1:0] read_index;
    reg                   read_lap;
    wire [WIDTH-1:0]      write_gray_seen;
    reg                   running;
    reg                   add_armed;
    reg                   drop_armed;
    reg                   slot_owed;

    // Synchronize the write pointer
    genvar bit_number;
    generate
        for (bit_number = 0; bit_number < WIDTH; bit_number = bit_number + 1) begin : write_pointer_sync
            sync_bit #(
                .RESET_VALUE (RESET_GRAY[bit_number])
            ) u_sync (
                .clock    (read_clock),
                .reset    (read_reset),
                .data_in  (write_gray[bit_number]),
                .data_out (write_gray_seen[bit_number])
            );
        end
    endgenerate

    // Measure the fill
    wire [WIDTH-1:0] read_position = position_from(read_lap, read_index);
    wire [WIDTH-1:0] read_fill     = distance(position_of(write_gray_seen), read_position);
    wire             fill_empty    = (read_fill == {WIDTH{1'b0}});
    wire             fill_in_range = (read_fill <= ELASTIC_DEPTH[WIDTH-1:0]);


    // Select the oldest entry
    reg [34:0] head;
    integer    entry;

    always @(*) begin
        head = 35'd0;
        for (entry = 0; entry < ELASTIC_DEPTH; entry = entry + 1) begin
            if (read_index == entry[INDEX_WIDTH-1:0]) begin
                head = entries[entry];
            end
        end
    end

    // Check that the oldest entry was written in the reader's lap. An entry
    // from the next lap was overwritten before it was read, and counts as a
    // fill out of range. An empty buffer's entry is not looked at, because
    // it may be in flight.
    wire        head_written = (head[34] == read_lap);
    wire        fill_sane    = fill_in_range & (fill_empty | head_written);

    // Report an overwritten entry within the depth as all ones, above every
    // depth, and a fill out of range as it is, so the SKP control restarts
    // both lanes and knows whether a skip brings the lane back in range
    always @(*) begin
        fill = 5'd0;
        fill[WIDTH-1:0] = (fill_sane | ~fill_in_range) ? read_fill : {WIDTH{1'b1}};
    end

    // Decide the read
    wire        head_skp = (head[33:32] == KIND_SKP);
    wire        head_end = (head[33:32] == KIND_SKP_END);
    wire        slot     = read_enable | slot_owed;
    wire        do_read  = running & slot & read_allow & ~read_hold & ~fill_empty & fill_sane;
    wire        repeat_skp = do_read & head_skp & add_armed;
    wire        skip_skp   = do_read & head_skp & drop_armed;
    wire        advance    = do_read & ~repeat_skp;
    wire        emit       = do_read & ~skip_skp;

    // Start at the start level. An empty buffer only skips the slot, and the
    // other lane skips it too through read_allow, so the lanes stay paired
    // across a run of valid-low cycles on the lane. The start level is one
    // word, because a lane that held a word without running would let the
    // other lane read alone. A fill out of range or an overwritten entry
    // stops the reads on both lanes, so the words lost show as a damaged
    // packet.
    wire start     = ~running & fill_sane & (read_fill >= START_FILL[WIDTH-1:0]);
    wire underflow = running & read_enable & ~read_hold & ~fill_sane;

    // An add and a drop together restart the reads on both lanes at once.
    // While the SKP control gives a skip within the depth, both read
    // pointers skip that many words, the fill of the emptier lane, and run
    // on, so the pairs that the deskew aligned stay paired and the fuller
    // lane comes down by that much. Otherwise, or on a second restart before
    // a read, each lane starts again one word below the write pointer that
    // it sees, and the deskew pairs the lanes again at the next SKPEND.
    wire restart  = skp_add & skp_drop;
    wire set_over = (do_read & head_end) | underflow | restart;
    reg  skipped_unread;

    wire [WIDTH-1:0] skip_words    = (restart_skip[WIDTH-1:0] < read_fill) ? restart_skip[WIDTH-1:0] : read_fill;
    wire             skip_keeps    = ~skipped_unread & (restart_skip <= ELASTIC_DEPTH);
    wire [WIDTH-1:0] skip_target   = read_position + skip_words;
    wire [WIDTH-1:0] skip_position = (skip_target >= LENGTH[WIDTH-1:0]) ? skip_target - LENGTH[WIDTH-1:0] : skip_target;

    wire [WIDTH-1:0] write_position  = position_of(write_gray_seen);
    wire [WIDTH-1:0] restart_above   = write_position - START_FILL[WIDTH-1:0];
    wire [WIDTH-1:0] restart_below   = write_position + (LENGTH[WIDTH-1:0] - START_FILL[WIDTH-1:0]);
    wire [WIDTH-1:0] jump_position   = (write_position >= START_FILL[WIDTH-1:0]) ? restart_above : restart_below;
    wire [WIDTH-1:0] restart_position = skip_keeps ? skip_position : jump_position;
    wire             restart_lap      = (restart_position >= ELASTIC_DEPTH[WIDTH-1:0]);
    wire [WIDTH-1:0] restart_offset   = restart_position - ELASTIC_DEPTH[WIDTH-1:0];
    wire [WIDTH-1:0] restart_entry    = restart_lap ? restart_offset : restart_position;

    // Step the read pointer
    wire                   read_wrap       = (read_index == LAST_INDEX);
    wire [INDEX_WIDTH-1:0] read_index_next = read_wrap ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
    wire                   read_lap_next   = read_lap ^ read_wrap;

    always @(posedge read_clock) begin
        if (read_reset) begin
            read_index <= {INDEX_WIDTH{1'b0}};
            read_lap <= 1'b0;
        end else if (restart) begin
            read_index <= restart_entry[INDEX_WIDTH-1:0];
            read_lap <= restart_lap;
        end else if (advance) begin
            read_index <= read_index_next;
            read_lap <= read_lap_next;
        end
    end

    // Track running, the skipping restart, SKP commands and the owed slot
    always @(posedge read_clock) begin
        if (read_reset) begin
            running <= 1'b0;
            skipped_unread <= 1'b0;
            add_armed <= 1'b0;
            drop_armed <= 1'b0;
            slot_owed <= 1'b0;
        end else begin
            if (restart) begin
                running <= skip_keeps;
            end else if (underflow) begin
                running <= 1'b0;
            end else if (start) begin
                running <= 1'b1;
            end

            if (restart) begin
                skipped_unread <= skip_keeps;
            end else if (do_read) begin
                skipped_unread <= 1'b0;
            end

            // Carry out a command in the next ordered set's SKP words or not
            // at all, so that an armed lane never acts after the deskew has
            // aligned the lanes again at a SKPEND
            if (skp_add && !skp_drop) begin
                add_armed <= 1'b1;
            end else if (skp_drop || repeat_skp || set_over) begin
                add_armed <= 1'b0;
            end

            if (skp_drop && !skp_add) begin
                drop_armed <= 1'b1;
            end else if (skp_add || skip_skp || set_over) begin
                drop_armed <= 1'b0;
            end

            // A dropped SKP word is made up by a read in the next idle slot
            if (skip_skp) begin
                slot_owed <= 1'b1;
            end else if (restart || (do_read && !read_enable)) begin
                slot_owed <= 1'b0;
            end
        end
    end

    // Register the output word
    always @(posedge read_clock) begin
        if (read_reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= emit;
        end
    end

    // Capture only published entries, so no flop samples a word in flight
    always @(posedge read_clock) begin
        if (emit) begin
            read_data <= head[31:0];
            read_kind <= head[33:32];
        end
    end

endmodule
