// Fabric link

module fabric_link (
    input  wire          clock,
    input  wire          reset,
    input  wire          scan_enable,

    // received packets to the SoC
    output reg           fab_rx_valid,
    input  wire          fab_rx_ready,
    output reg  [255:0]  fab_rx_data,
    output reg  [2:0]    fab_rx_port,
    output reg           fab_rx_header,
    output reg           fab_rx_last,
    output reg  [4:0]    fab_rx_bytes,
    output reg           fab_rx_error,

    // packets to transmit from the SoC
    input  wire          fab_tx_valid,
    output reg           fab_tx_ready,
    output reg  [7:0]    fab_tx_port_ready,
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
    output wire [255:0]  tx_beat_data,
    output wire          tx_beat_header,
    output wire          tx_beat_last,
    output wire [4:0]    tx_beat_bytes,
    input  wire [7:0]    tx_beat_free,
    input  wire [7:0]    tx_beat_release,

    // deliveries from the engines
    input  wire [7:0]    deliver_pending,
    input  wire [47:0]   deliver_lines,
    input  wire [39:0]   deliver_bytes,
    input  wire [7:0]    deliver_error,
    output reg  [7:0]    deliver_start,
    input  wire [7:0]    deliver_done,
    output wire          delivery_space_one,
    output wire          delivery_space_two,

    // read returns
    input  wire          pool_fabric_grant,
    input  wire [3:0]    pool_fabric_valid,
    input  wire [1023:0] pool_read_data,
    input  wire          header_read_granted,
    input  wire          header_return_valid,
    input  wire [127:0]  header_return_data
);


    genvar index;
    integer port;

    // transmit input register
    wire         input_clock;
    wire         accept;
    reg          input_valid;
    reg  [255:0] input_data;
    reg  [2:0]   input_port;
    reg          input_header;
    reg          input_last;
    reg  [4:0]   input_bytes;

    wire [7:0]   input_target;
    wire         input_discard;
    wire         input_pass;
    wire         input_leave;
    wire         input_valid_next;
    wire [2:0]   input_port_next;
    wire [7:0]   accept_target;

    reg  [7:0]   discarding;
    reg  [15:0]  occupancy;
    reg  [15:0]  occupancy_next;
    reg  [7:0]   port_ready_next;
    wire [7:0]   discard_target;

    // receive delivery
    wire [7:0]   deliver_grant;
    wire         select_allowed;
    reg          issuing;
    reg  [2:0]   grant_port;
    reg  [5:0]   grant_lines;
    reg  [4:0]   grant_bytes;
    reg          grant_error;

    reg  [2:0]   descriptor_port [0:1];
    reg  [5:0]   descriptor_lines [0:1];
    reg  [4:0]   descriptor_bytes [0:1];
    reg          descriptor_error [0:1];
    reg  [1:0]   descriptor_first;
    reg  [1:0]   descriptor_next;
    wire         descriptor_full;

    // receive FIFO
    wire         beat_arrival;
    wire [255:0] beat_arrival_data;
    wire         beat_is_last;
    wire [4:0]   beat_bytes_field;
    reg  [5:0]   beat_index;
    reg  [255:0] pool_beat;

    wire [1023:0] fifo_data;
    wire [43:0]   fifo_side;
    reg  [1:0]   fifo_first;
    reg  [1:0]   fifo_next;
    reg  [2:0]   fifo_count;
    reg  [2:0]   in_flight;
    wire [3:0]   reserved;
    wire         output_load;
    wire         output_clock;

    // Register the transmit beat at the pins
    assign accept = fab_tx_valid & fab_tx_ready;

    clock_gate u_input_gate (
        .clock_in    (clock),
        .enable      (accept),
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

    // Pass the beat to its engine, or drop it for a port in link reset.
    // After a reset, beats of a cut packet are dropped up to the next header.
    assign input_target = input_valid ? (8'd1 << input_port) : 8'd0;
    assign input_discard = input_valid & (port_in_reset[input_port] | (discarding[input_port] & ~input_header));
    assign input_pass = input_valid & ~input_discard & tx_beat_free[input_port];
    assign input_leave = input_discard | input_pass;

    assign tx_beat_present = input_target;
    assign tx_beat_valid = input_discard ? 8'd0 : input_target;
    assign tx_beat_data = input_data;
    assign tx_beat_header = input_header;
    assign tx_beat_last = input_last;
    assign tx_beat_bytes = input_bytes;

    always @(posedge clock) begin
        if (reset) begin
            input_valid <= 1'b0;
            discarding <= 8'd0;
            tx_discard <= 8'd0;
        end else begin
            input_valid <= input_valid_next;
            discarding <= port_in_reset | (discarding & ~((input_pass & input_header) ? input_target : 8'd0));
            tx_discard <= discard_target;
        end
    end

    // Count beats held for each port, in the input register or its engine.
    // A port's ready bit promises room for one beat presented with it.
    assign accept_target = accept ? (8'd1 << fab_tx_port) : 8'd0;
    assign discard_target = input_discard ? input_target : 8'd0;
    assign input_valid_next = accept | (input_valid & ~input_leave);
    assign input_port_next = accept ? fab_tx_port : input_port;

    always @(*) begin
        for (port = 0; port < 8; port = port + 1) begin
            occupancy_next[port*2 +: 2] = occupancy[port*2 +: 2] + accept_target[port]
                                        - discard_target[port] - tx_beat_release[port];
            port_ready_next[port] = port_in_reset[port] | (occupancy_next[port*2 +: 2] == 2'd0);
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            occupancy <= 16'd0;
            fab_tx_port_ready <= 8'd0;
            fab_tx_ready <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            fab_tx_port_ready <= port_ready_next;
            fab_tx_ready <= ~(input_valid_next & ~port_in_reset[input_port_next]
                              & occupancy_next[input_port_next*2 + 1]);
        end
    end

    // Pick the next engine to deliver; its reads all go out before the next
    assign descriptor_full = (descriptor_first ^ descriptor_next) == 2'b10;
    assign select_allowed = ~issuing & ~descriptor_full;

    round_robin_arbiter #(
        .WIDTH (8)
    ) u_deliver_arbiter (
        .clock   (clock),
        .reset   (reset),
        .advance (1'b1),
        .request (deliver_pending & {8{select_allowed}}),
        .grant   (deliver_grant)
    );

    always @(*) begin
        grant_port = 3'd0;
        grant_lines = 6'd0;
        grant_bytes = 5'd0;
        grant_error = 1'b0;
        for (port = 0; port < 8; port = port + 1) begin
            grant_port = grant_port | ({3{deliver_grant[port]}} & port[2:0]);
            grant_lines = grant_lines | ({6{deliver_grant[port]}} & deliver_lines[port*6 +: 6]);
            grant_bytes = grant_bytes | ({5{deliver_grant[port]}} & deliver_bytes[port*5 +: 5]);
            grant_error = grant_error | (deliver_grant[port] & deliver_error[port]);
        end
    end

    always @(posedge clock) begin
        if (|deliver_grant) begin
            descriptor_port[descriptor_next[0]] <= grant_port;
            descriptor_lines[descriptor_next[0]] <= grant_lines;
            descriptor_bytes[descriptor_next[0]] <= grant_bytes;
            descriptor_error[descriptor_next[0]] <= grant_error;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            deliver_start <= 8'd0;
            issuing <= 1'b0;
            descriptor_next <= 2'd0;
        end else begin
            deliver_start <= deliver_grant;
            if (|deliver_grant) begin
                issuing <= 1'b1;
                descriptor_next <= descriptor_next + 1'b1;
            end else if (|deliver_done) begin
                issuing <= 1'b0;
            end
        end
    end

    // Reads return in issue order: the header beat, then the payload lines
    always @(*) begin
        pool_beat = 256'd0;
        for (port = 0; port < 4; port = port + 1) begin
            pool_beat = pool_beat | ({256{pool_fabric_valid[port]}} & pool_read_data[port*256 +: 256]);
        end
    end

    assign beat_arrival = header_return_valid | (|pool_fabric_valid);
    assign beat_arrival_data = header_return_valid ? {128'd0, header_return_data} : pool_beat;
    assign beat_is_last = (beat_index == descriptor_lines[descriptor_first[0]]);
    assign beat_bytes_field = header_return_valid ? 5'd15 : (beat_is_last ? descriptor_bytes[descriptor_first[0]] : 5'd31);

    always @(posedge clock) begin
        if (reset) begin
            beat_index <= 6'd0;
            descriptor_first <= 2'd0;
        end else if (beat_arrival) begin
            if (beat_is_last) begin
                beat_index <= 6'd0;
                descriptor_first <= descriptor_first + 1'b1;
            end else begin
                beat_index <= beat_index + 1'b1;
            end
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_fifo
            wire        entry_clock;
            reg [255:0] entry_data;
            reg [10:0]  entry_side;

            clock_gate u_gate (
                .clock_in    (clock),
                .enable      (beat_arrival & (fifo_next == index)),
                .test_enable (scan_enable),
                .clock_out   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_data <= beat_arrival_data;
                entry_side <= {descriptor_port[descriptor_first[0]], header_return_valid, beat_is_last,
                               beat_bytes_field, beat_is_last & descriptor_error[descriptor_first[0]]};
            end

            assign fifo_data[index*256 +: 256] = entry_data;
            assign fifo_side[index*11 +: 11] = entry_side;
        end
    endgenerate

    // Reserve a FIFO place for every read before it is granted
    assign reserved = {1'b0, fifo_count} + {1'b0, in_flight};
    assign delivery_space_one = (reserved <= 4'd3);
    assign delivery_space_two = (reserved <= 4'd2);
    assign output_load = (fifo_count != 3'd0) & (~fab_rx_valid | fab_rx_ready);

    always @(posedge clock) begin
        if (reset) begin
            fifo_first <= 2'd0;
            fifo_next <= 2'd0;
            fifo_count <= 3'd0;
            in_flight <= 3'd0;
        end else begin
            if (beat_arrival) begin
                fifo_next <= fifo_next + 1'b1;
            end
            if (output_load) begin
                fifo_first <= fifo_first + 1'b1;
            end
            fifo_count <= fifo_count + beat_arrival - output_load;
            in_flight <= in_flight + pool_fabric_grant + header_read_granted - beat_arrival;
        end
    end

    // Register the received beat at the pins
    clock_gate u_output_gate (
        .clock_in    (clock),
        .enable      (output_load),
        .test_enable (scan_enable),
        .clock_out   (output_clock)
    );

    always @(posedge output_clock) begin
        fab_rx_data <= fifo_data[fifo_first*256 +: 256];
        {fab_rx_port, fab_rx_header, fab_rx_last, fab_rx_bytes, fab_rx_error} <= fifo_side[fifo_first*11 +: 11];
    end

    always @(posedge clock) begin
        if (reset) begin
            fab_rx_valid <= 1'b0;
        end else if (output_load) begin
            fab_rx_valid <= 1'b1;
        end else if (fab_rx_ready) begin
            fab_rx_valid <= 1'b0;
        end
    end

endmodule
