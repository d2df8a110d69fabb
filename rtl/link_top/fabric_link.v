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

    // deliveries from the engines
    input  wire [7:0]    deliver_pending,
    input  wire [31:0]   deliver_entry,
    input  wire [7:0]    deliver_slot,
    input  wire [47:0]   deliver_lines,
    input  wire [39:0]   deliver_bytes,
    input  wire [7:0]    deliver_error,
    output reg  [7:0]    deliver_start,
    output reg  [7:0]    deliver_done,

    // received header reads
    output reg           header_read_valid,
    output reg  [6:0]    header_read_address,
    input  wire          header_return_valid,
    input  wire [127:0]  header_return_data
);

    genvar index;
    integer port;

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

    // packet being delivered
    wire [7:0]   deliver_grant;
    reg  [2:0]   grant_port;
    reg  [3:0]   grant_entry;
    reg          grant_slot;
    reg  [5:0]   grant_lines;
    reg  [4:0]   grant_bytes;
    reg          grant_error;
    reg          active;
    reg  [2:0]   packet_port;
    reg          packet_slot;
    reg  [5:0]   packet_lines;
    reg  [4:0]   packet_bytes;
    reg          packet_error;
    reg          header_ready;
    reg          header_sent;
    reg  [5:0]   out_line;

    // line reads, one slot a pair
    reg  [3:0]   read_pending;
    reg  [3:0]   read_arrival;
    reg  [3:0]   slot_full;
    wire [1023:0] slot_data;
    wire [3:0]   read_new;
    wire [31:0]  read_row;

    // output register and its delayed bookkeeping
    wire         output_clock;
    wire         output_load;
    wire         output_pop;
    wire         header_sent_now;
    wire [5:0]   out_line_now;
    wire [3:0]   slot_full_now;
    wire [1:0]   out_pair_index;
    wire [3:0]   out_pair;
    wire         offer_header;
    wire         offer_line;
    wire         offer;
    wire         offer_last;
    wire [4:0]   offer_bytes;
    reg  [255:0] offer_data;
    reg  [255:0] output_data_n;
    reg  [10:0]  output_side_n;
    reg          output_valid_n;
    reg          ready_seen;
    reg          valid_seen;
    reg          offer_seen;
    reg          offer_header_seen;
    reg          offer_last_seen;
    reg  [3:0]   offer_pair_seen;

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
    // The engine counts in the beats that may be on their way unseen.
    always @(posedge clock) begin
        if (reset) begin
            port_ready_n <= 8'hFF;
        end else begin
            port_ready_n <= ~(port_in_reset | tx_accept);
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

    // Pick the next engine to deliver once the last packet is out
    round_robin_arbiter #(
        .WIDTH (8)
    ) u_deliver_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (1'b1),
        .request (deliver_pending & {8{~active}}),
        .grant   (deliver_grant)
    );

    always @(*) begin
        grant_port = 3'd0;
        grant_entry = 4'd0;
        grant_slot = 1'b0;
        grant_lines = 6'd0;
        grant_bytes = 5'd0;
        grant_error = 1'b0;
        for (port = 0; port < 8; port = port + 1) begin
            grant_port = grant_port | ({3{deliver_grant[port]}} & port[2:0]);
            grant_entry = grant_entry | ({4{deliver_grant[port]}} & deliver_entry[port*4 +: 4]);
            grant_slot = grant_slot | (deliver_grant[port] & deliver_slot[port]);
            grant_lines = grant_lines | ({6{deliver_grant[port]}} & deliver_lines[port*6 +: 6]);
            grant_bytes = grant_bytes | ({5{deliver_grant[port]}} & deliver_bytes[port*5 +: 5]);
            grant_error = grant_error | (deliver_grant[port] & deliver_error[port]);
        end
    end

    always @(posedge clock) begin
        if (|deliver_grant) begin
            packet_port <= grant_port;
            packet_slot <= grant_slot;
            packet_lines <= grant_lines;
            packet_bytes <= grant_bytes;
            packet_error <= grant_error;
            header_read_address <= {grant_port, grant_entry};
        end
    end

    // Read the header from the store, whose return register then holds it
    // until it is sent
    always @(posedge clock) begin
        if (reset) begin
            active <= 1'b0;
            header_read_valid <= 1'b0;
            header_ready <= 1'b0;
            deliver_start <= 8'd0;
            deliver_done <= 8'd0;
        end else begin
            header_read_valid <= |deliver_grant;
            deliver_start <= deliver_grant;
            deliver_done <= (output_pop & offer_last_seen) ? (8'd1 << packet_port) : 8'd0;
            if (|deliver_grant) begin
                active <= 1'b1;
            end else if (output_pop & offer_last_seen) begin
                active <= 1'b0;
            end
            if (|deliver_grant) begin
                header_ready <= 1'b0;
            end else if (header_return_valid) begin
                header_ready <= 1'b1;
            end
        end
    end

    // Keep a read out at every pair whose slot is free, for the next line
    // of the packet that lives there. The line at pair k is the first from
    // the next one to send whose pair number is k, at most three ahead.
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_read
            wire [1:0] offset;
            wire [5:0] line;

            assign offset = index[1:0] - packet_port[1:0] - out_line_now[1:0];
            assign line = out_line_now + {4'd0, offset};
            assign read_new[index] = active & (line < packet_lines) & ~slot_full_now[index]
                                   & ~read_pending[index] & ~read_arrival[index];
            assign read_row[index*8 +: 8] = {packet_port, 1'b0, packet_slot, line[4:2]};

            // Take the line from the bank outputs in the cycle after its grant
            wire        slot_clock;
            reg [255:0] slot_store;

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
            read_pending <= (read_pending & ~pool_read_grant) | read_new;
            read_arrival <= pool_read_grant;
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_row
            always @(posedge clock) begin
                pool_row[index*8 +: 8] <= (stage_write & stage_pair[index]) ? stage_row : read_row[index*8 +: 8];
            end
        end
    endgenerate

    // The output register learns from the ready pin only whether to load.
    // The rest sees each load a cycle later, through registered copies of
    // the ready pin and the output state, so the pin meets no other logic.
    assign output_pop = (ready_seen | ~valid_seen) & offer_seen;
    assign header_sent_now = header_sent | (output_pop & offer_header_seen);
    assign out_line_now = out_line + {5'd0, output_pop & ~offer_header_seen};
    assign slot_full_now = slot_full & ~((output_pop & ~offer_header_seen) ? offer_pair_seen : 4'd0);

    // Offer the header, then the lines in order as their slots fill
    assign out_pair_index = out_line_now[1:0] + packet_port[1:0];
    assign out_pair = 4'b0001 << out_pair_index;
    assign offer_header = active & ~header_sent_now & (header_ready | header_return_valid);
    assign offer_line = active & header_sent_now & (out_line_now != packet_lines) & (|(slot_full_now & out_pair));
    assign offer = offer_header | offer_line;
    assign offer_last = offer_header ? (packet_lines == 6'd0) : (out_line_now + 1'b1 == packet_lines);
    assign offer_bytes = offer_header ? 5'd15 : (offer_last ? packet_bytes : 5'd31);

    always @(*) begin
        offer_data = {256{offer_header}} & {128'd0, header_return_data};
        for (port = 0; port < 4; port = port + 1) begin
            offer_data = offer_data | ({256{~offer_header & out_pair[port]}} & slot_data[port*256 +: 256]);
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            header_sent <= 1'b0;
            out_line <= 6'd0;
            slot_full <= 4'd0;
            offer_seen <= 1'b0;
        end else begin
            header_sent <= (|deliver_grant) ? 1'b0 : header_sent_now;
            out_line <= (|deliver_grant) ? 6'd0 : out_line_now;
            slot_full <= slot_full_now | read_arrival;
            offer_seen <= offer;
        end
    end

    // The ready pin goes straight into its copy; the copies need no reset,
    // since no offer is seen in reset
    always @(posedge clock) begin
        ready_seen <= fab_rx_ready;
        valid_seen <= fab_rx_valid;
    end

    always @(posedge clock) begin
        offer_header_seen <= offer_header;
        offer_last_seen <= offer_last;
        offer_pair_seen <= out_pair;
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
        output_side_n <= ~{packet_port, offer_header, offer_last, offer_bytes, offer_last & packet_error};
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
