// Fabric link

module fabric_link (
    input  wire          clock,
    input  wire          reset,
    input  wire          scan_enable,

    // received packets to the SoC
    output wire          fab_rx_valid,
    input  wire          fab_rx_ready,
    output wire [255:0]  fab_rx_data,
    output wire [2:0]    fab_rx_port,
    output wire          fab_rx_header,
    output wire          fab_rx_last,
    output wire [4:0]    fab_rx_bytes,
    output wire          fab_rx_error,

    // packets to transmit from the SoC
    input  wire          fab_tx_valid,
    output wire          fab_tx_ready,
    output wire [7:0]    fab_tx_port_ready,
    input  wire [255:0]  fab_tx_data,
    input  wire [2:0]    fab_tx_port,
    input  wire          fab_tx_header,
    input  wire          fab_tx_last,
    input  wire [4:0]    fab_tx_bytes,

    // port state
    input  wire [7:0]    port_in_reset,
    input  wire [7:0]    port_reset_ahead,
    output reg  [7:0]    tx_discard,

    // beats to the engines
    output wire [7:0]    tx_beat_present,
    output wire [7:0]    tx_beat_valid,
    output wire          tx_beat_header,
    output wire          tx_beat_last,
    output wire [4:0]    tx_beat_bytes,
    input  wire [7:0]    tx_header_room,
    input  wire [7:0]    tx_payload_room,
    input  wire [7:0]    tx_packet_open,
    input  wire [7:0]    tx_accept,
    input  wire [7:0]    tx_beat_write,
    input  wire [31:0]   tx_beat_pair,
    input  wire [63:0]   tx_beat_row,

    // pool accesses, one a pair: beat writes ahead of the engines, delivery
    // reads where no engine asks
    output wire [3:0]    pool_request,
    output reg  [3:0]    pool_write,
    output reg  [31:0]   pool_row,
    output wire [255:0]  beat_data,
    input  wire [3:0]    pool_read_grant,
    input  wire [1023:0] pool_read_data,

    // deliveries from the engines, one beat a request
    input  wire [7:0]    deliver_request,
    input  wire [7:0]    deliver_header,
    input  wire [31:0]   deliver_entry,
    input  wire [31:0]   deliver_row,
    input  wire [31:0]   deliver_pair,
    input  wire [7:0]    deliver_last,
    input  wire [39:0]   deliver_bytes,
    input  wire [7:0]    deliver_error,
    output reg  [7:0]    deliver_grant,
    output reg  [7:0]    deliver_done,

    // received header reads
    output reg           header_read_valid,
    output reg  [6:0]    header_read_address,
    input  wire          header_return_valid,
    input  wire [127:0]  header_return_data
);

    genvar index;
    integer port;
    integer pair;

    // transmit input register
    wire         input_clock;
    reg          input_valid;
    reg          input_accepted;
    reg  [255:0] input_data;
    reg  [2:0]   input_port;
    reg          input_header;
    reg          input_last;
    reg  [4:0]   input_bytes;
    reg          ready_n;
    reg  [7:0]   port_ready_n;

    wire         input_live;
    wire [7:0]   input_target;
    wire         input_reset;
    wire         input_discarding;
    wire         input_room;
    wire         input_open;
    wire         input_payload_room;
    wire         input_breach;
    wire         input_discard;
    wire [7:0]   header_target;
    wire [7:0]   discard_target;
    reg  [7:0]   discarding;

    // payload beat write stage
    wire         stage_clock;
    wire         stage_write;
    reg  [3:0]   stage_pair;
    reg  [7:0]   stage_row;
    reg  [255:0] stage_data_n;

    // beat issue, one beat of a port in flight at a time
    wire [7:0]   eligible;
    wire [7:0]   issue;
    wire         issue_any;
    wire         issue_header_read;
    wire [3:0]   pair_busy;
    reg  [7:0]   port_busy;
    reg          header_busy;
    reg  [2:0]   issue_port;
    reg          issue_header;
    reg  [3:0]   issue_entry;
    reg  [3:0]   issue_row;
    reg  [3:0]   issue_pair;
    reg          issue_last;
    reg  [4:0]   issue_bytes;
    reg          issue_error;

    // beats in flight: one line slot a pair, and the header store's return
    // register
    reg  [3:0]   read_pending;
    reg  [3:0]   read_arrival;
    reg  [3:0]   slot_full;
    reg          header_full;
    reg  [15:0]  slot_row;
    reg  [11:0]  slot_port;
    reg  [3:0]   slot_last;
    reg  [19:0]  slot_bytes;
    reg  [3:0]   slot_error;
    reg  [2:0]   header_port;
    reg          header_last;
    reg          header_error;
    wire [1023:0] slot_data;

    // output register and its delayed bookkeeping
    wire         output_clock;
    wire         output_load;
    wire         output_pop;
    wire [4:0]   offer_request;
    wire [4:0]   offer_select;
    wire [4:0]   popped;
    wire         offer;
    reg  [255:0] offer_data;
    reg  [2:0]   offer_port;
    reg          offer_last;
    reg  [4:0]   offer_bytes;
    reg          offer_error;
    reg  [255:0] output_data_n;
    reg  [10:0]  output_side_n;
    reg          output_valid_n;
    reg          ready_seen;
    reg          valid_seen;
    reg          offer_seen;
    reg  [4:0]   offer_select_seen;
    reg  [2:0]   offer_port_seen;
    reg          offer_last_seen;

    // Register the transmit beat straight from the pins; the data only
    // on a valid beat
    clock_gate u_input_gate (
        .clock_in    (clock),
        .enable      (fab_tx_valid),
        .test_enable (scan_enable),
        .clock_out   (input_clock)
    );

    always @(posedge input_clock) begin
        input_data <= fab_tx_data;
        input_port <= fab_tx_port;
        input_header <= fab_tx_header;
        input_last <= fab_tx_last;
        input_bytes <= fab_tx_bytes;
    end

    always @(posedge clock) begin
        input_valid <= fab_tx_valid;
    end

    // The block takes beats except in core reset. The ready outputs are
    // held inverted, so that each pin hangs on a flop's inverted output.
    always @(posedge clock) begin
        if (reset) begin
            ready_n <= 1'b1;
            input_accepted <= 1'b0;
        end else begin
            ready_n <= 1'b0;
            input_accepted <= ~ready_n;
        end
    end

    assign fab_tx_ready = ~ready_n;

    // Pass the beat to its engine, which takes a header or writes the
    // payload through the stage below. Beats for a port in link reset are
    // dropped and counted, and so are, up to the next header, the rest of
    // a packet that a reset cut, and a beat sent against a low ready bit
    // that finds no room, with the rest of its packet.
    assign input_live = input_valid & input_accepted;
    assign input_target = input_live ? (8'd1 << input_port) : 8'd0;
    assign input_reset = |(input_target & port_in_reset);
    assign input_discarding = |(input_target & discarding);
    assign input_room = |(input_target & tx_header_room);
    assign input_open = |(input_target & tx_packet_open);
    assign input_payload_room = |(input_target & tx_payload_room);
    assign input_breach = input_header ? ~input_room : (input_open & ~input_payload_room);
    assign input_discard = input_reset | (input_discarding & ~input_header) | (input_live & input_breach);

    assign tx_beat_present = input_target;
    assign tx_beat_valid = input_discard ? 8'd0 : input_target;
    assign tx_beat_header = input_header;
    assign tx_beat_last = input_last;
    assign tx_beat_bytes = input_bytes;

    assign header_target = input_header ? input_target : 8'd0;
    assign discard_target = input_discard ? input_target : 8'd0;

    always @(posedge clock) begin
        if (reset) begin
            discarding <= 8'd0;
            tx_discard <= 8'd0;
        end else begin
            discarding <= port_in_reset | (discarding & ~(header_target & ~discard_target))
                        | (input_breach ? discard_target : 8'd0);
            tx_discard <= discard_target;
        end
    end

    // A port's ready bit promises room for a beat presented against it.
    // The engine counts in the beats that may be on their way unseen. The
    // bit is low in every port reset, and falls a cycle ahead of a link
    // reset ordered over APB, so that the last beat sent against it still
    // finds the port out of reset in the input register.
    always @(posedge clock) begin
        if (reset) begin
            port_ready_n <= 8'hFF;
        end else begin
            port_ready_n <= port_in_reset | port_reset_ahead | ~tx_accept;
        end
    end

    assign fab_tx_port_ready = ~port_ready_n;

    // Write stage: the engine's pool address with the beat, written the
    // next cycle ahead of every engine at its pair
    assign stage_write = |(tx_beat_write & tx_beat_valid);

    always @(*) begin
        stage_pair = 4'd0;
        stage_row = 8'd0;
        for (port = 0; port < 8; port = port + 1) begin
            stage_pair = stage_pair | ({4{tx_beat_write[port]}} & tx_beat_pair[port*4 +: 4]);
            stage_row = stage_row | ({8{tx_beat_write[port]}} & tx_beat_row[port*8 +: 8]);
        end
    end

    // The stage holds the beat inverted, loaded from the input register's
    // inverted outputs
    clock_gate u_stage_gate (
        .clock_in    (clock),
        .enable      (stage_write),
        .test_enable (scan_enable),
        .clock_out   (stage_clock)
    );

    always @(posedge stage_clock) begin
        stage_data_n <= ~input_data;
    end

    assign beat_data = ~stage_data_n;

    // Take one beat request a cycle, round robin, from a port with no beat
    // in flight whose slot is free: the header store's return register for
    // a header, else the slot of the line's pair
    assign pair_busy = read_pending | read_arrival | slot_full;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_eligible
            assign eligible[index] = deliver_request[index] & ~port_busy[index]
                                   & (deliver_header[index] ? ~header_busy
                                                            : ~(|(deliver_pair[index*4 +: 4] & pair_busy)));
        end
    endgenerate

    round_robin_arbiter #(
        .WIDTH (8)
    ) u_issue_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (1'b1),
        .request (eligible),
        .grant   (issue)
    );

    always @(*) begin
        issue_port = 3'd0;
        issue_header = 1'b0;
        issue_entry = 4'd0;
        issue_row = 4'd0;
        issue_pair = 4'd0;
        issue_last = 1'b0;
        issue_bytes = 5'd0;
        issue_error = 1'b0;
        for (port = 0; port < 8; port = port + 1) begin
            issue_port = issue_port | ({3{issue[port]}} & port[2:0]);
            issue_header = issue_header | (issue[port] & deliver_header[port]);
            issue_entry = issue_entry | ({4{issue[port]}} & deliver_entry[port*4 +: 4]);
            issue_row = issue_row | ({4{issue[port]}} & deliver_row[port*4 +: 4]);
            issue_pair = issue_pair | ({4{issue[port] & ~deliver_header[port]}} & deliver_pair[port*4 +: 4]);
            issue_last = issue_last | (issue[port] & deliver_last[port]);
            issue_bytes = issue_bytes | ({5{issue[port]}} & deliver_bytes[port*5 +: 5]);
            issue_error = issue_error | (issue[port] & deliver_error[port]);
        end
    end

    assign issue_any = |issue;
    assign issue_header_read = issue_any & issue_header;

    always @(posedge clock) begin
        if (reset) begin
            port_busy <= 8'd0;
            header_busy <= 1'b0;
            header_read_valid <= 1'b0;
            deliver_grant <= 8'd0;
            deliver_done <= 8'd0;
        end else begin
            port_busy <= (port_busy & ~(output_pop ? (8'd1 << offer_port_seen) : 8'd0)) | issue;
            header_busy <= (header_busy & ~popped[4]) | issue_header_read;
            header_read_valid <= issue_header_read;
            deliver_grant <= issue;
            deliver_done <= (output_pop & offer_last_seen) ? (8'd1 << offer_port_seen) : 8'd0;
        end
    end

    // Read the header from the store, whose return register then holds it
    // until it is sent
    always @(posedge clock) begin
        if (issue_header_read) begin
            header_read_address <= {issue_port, issue_entry};
            header_port <= issue_port;
            header_last <= issue_last;
            header_error <= issue_error;
        end
    end

    // Read a line into its pair's slot, tagged with the beat's side signals
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_read
            wire        slot_clock;
            reg [255:0] slot_store;

            always @(posedge clock) begin
                if (issue_pair[index]) begin
                    slot_row[index*4 +: 4] <= issue_row;
                    slot_port[index*3 +: 3] <= issue_port;
                    slot_last[index] <= issue_last;
                    slot_bytes[index*5 +: 5] <= issue_bytes;
                    slot_error[index] <= issue_error;
                end
            end

            // Take the line from the bank outputs in the cycle after its grant
            clock_gate u_slot_gate (
                .clock_in    (clock),
                .enable      (read_arrival[index]),
                .test_enable (scan_enable),
                .clock_out   (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_store <= pool_read_data[index*256 +: 256];
            end

            assign slot_data[index*256 +: 256] = slot_store;
        end
    endgenerate

    // One access a pair: the beat write waits for nothing, so a read waiting
    // at the same pair stays pending
    assign pool_request = pool_write | read_pending;

    always @(posedge clock) begin
        if (reset) begin
            pool_write <= 4'd0;
            read_pending <= 4'd0;
            read_arrival <= 4'd0;
        end else begin
            pool_write <= {4{stage_write}} & stage_pair;
            read_pending <= (read_pending & ~pool_read_grant) | issue_pair;
            read_arrival <= pool_read_grant;
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_row
            always @(posedge clock) begin
                if (stage_write & stage_pair[index]) begin
                    pool_row[index*8 +: 8] <= stage_row;
                end else if (issue_pair[index]) begin
                    pool_row[index*8 +: 8] <= {issue_port, 1'b0, issue_row};
                end else begin
                    pool_row[index*8 +: 8] <= {slot_port[index*3 +: 3], 1'b0, slot_row[index*4 +: 4]};
                end
            end
        end
    endgenerate

    // The output register learns from the ready pin only whether to load.
    // The rest sees each load a cycle later, through registered copies of
    // the ready pin and the output state, so the pin meets no other logic.
    assign output_pop = (ready_seen | ~valid_seen) & offer_seen;
    assign popped = output_pop ? offer_select_seen : 5'd0;

    // Offer a full slot, round robin, but never the one offered in the cycle
    // before, whose pop is not known yet. Beats of different ports may
    // interleave; a port has one beat in flight, so its own stay in order.
    assign offer_request = {header_full | header_return_valid, slot_full} & ~offer_select_seen;

    round_robin_arbiter #(
        .WIDTH (5)
    ) u_offer_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (1'b1),
        .request (offer_request),
        .grant   (offer_select)
    );

    assign offer = |offer_select;

    always @(*) begin
        offer_data = {256{offer_select[4]}} & {128'd0, header_return_data};
        offer_port = {3{offer_select[4]}} & header_port;
        offer_last = offer_select[4] & header_last;
        offer_bytes = {5{offer_select[4]}} & 5'd15;
        offer_error = offer_select[4] & header_error;
        for (pair = 0; pair < 4; pair = pair + 1) begin
            offer_data = offer_data | ({256{offer_select[pair]}} & slot_data[pair*256 +: 256]);
            offer_port = offer_port | ({3{offer_select[pair]}} & slot_port[pair*3 +: 3]);
            offer_last = offer_last | (offer_select[pair] & slot_last[pair]);
            offer_bytes = offer_bytes | ({5{offer_select[pair]}} & slot_bytes[pair*5 +: 5]);
            offer_error = offer_error | (offer_select[pair] & slot_error[pair]);
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            slot_full <= 4'd0;
            header_full <= 1'b0;
            offer_seen <= 1'b0;
            offer_select_seen <= 5'd0;
        end else begin
            slot_full <= (slot_full & ~popped[3:0]) | read_arrival;
            header_full <= (header_full & ~popped[4]) | header_return_valid;
            offer_seen <= offer;
            offer_select_seen <= offer_select;
        end
    end

    // The ready pin goes straight into its copy; the copies need no reset,
    // since no offer is seen in reset
    always @(posedge clock) begin
        ready_seen <= fab_rx_ready;
        valid_seen <= fab_rx_valid;
    end

    always @(posedge clock) begin
        offer_port_seen <= offer_port;
        offer_last_seen <= offer_last;
    end

    // Register the received beat at the pins, held inverted so that each
    // pin hangs on a flop's inverted output. The ready pin's only gate is
    // this load enable, since a beat must move on in the cycle after it
    // is taken.
    assign output_load = fab_rx_ready | ~fab_rx_valid;

    clock_gate u_output_gate (
        .clock_in    (clock),
        .enable      (output_load | reset),
        .test_enable (scan_enable),
        .clock_out   (output_clock)
    );

    always @(posedge output_clock) begin
        output_data_n <= ~offer_data;
        output_side_n <= ~{offer_port, offer_select[4], offer_last, offer_bytes, offer_error};
        if (reset) begin
            output_valid_n <= 1'b1;
        end else begin
            output_valid_n <= ~offer;
        end
    end

    assign fab_rx_valid = ~output_valid_n;
    assign fab_rx_data = ~output_data_n;
    assign {fab_rx_port, fab_rx_header, fab_rx_last, fab_rx_bytes, fab_rx_error} = ~output_side_n;

endmodule
