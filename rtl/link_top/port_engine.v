// Port engine

module port_engine #(
    parameter [2:0] PORT = 3'd0
) (
    input  wire          clock,
    input  wire          reset,
    input  wire          scan_enable,

    // received words
    input  wire          rx_word_valid,
    input  wire [31:0]   rx_word_data,
    input  wire [1:0]    rx_word_kind,
    input  wire [1:0]    rx_word_bytes,
    input  wire          rx_word_error,

    // transmit words
    output wire          tx_word_valid,
    output wire [31:0]   tx_word_data,
    output wire [1:0]    tx_word_kind,
    output wire [1:0]    tx_word_bytes,
    input  wire          tx_word_ready,

    // credits, status and clock stop
    output wire          credit_return_valid,
    output wire          credit_return_class,
    input  wire          status_in_reset,
    input  wire          wake_stop_request,
    input  wire          wake_clock_on,
    output reg           wake_request,
    output reg           wake_engine_quiet,

    // payload pool
    output reg  [3:0]    pool_request_pair,
    output wire          pool_request_write,
    output reg           pool_request_urgent,
    output reg  [7:0]    pool_request_row,
    output wire [255:0]  pool_write_data,
    input  wire          pool_grant,
    input  wire [1023:0] pool_read_data,

    // received header store
    output wire          header_write_request,
    output wire [3:0]    header_write_entry,
    output wire [127:0]  header_write_data,
    input  wire          header_write_grant,

    // fabric link
    input  wire          tx_beat_present,
    input  wire          tx_beat_valid,
    input  wire          tx_beat_header,
    input  wire          tx_beat_last,
    input  wire [4:0]    tx_beat_bytes,
    output wire          tx_header_room,
    output wire          tx_payload_room,
    output wire          tx_packet_open,
    output wire          tx_accept,
    output wire          tx_beat_write,
    output wire [3:0]    tx_beat_pair,
    output wire [7:0]    tx_beat_row,
    output wire          deliver_request,
    output wire          deliver_header,
    output wire [3:0]    deliver_entry,
    output wire [3:0]    deliver_row,
    output wire [3:0]    deliver_pair,
    output wire          deliver_last,
    output wire [4:0]    deliver_bytes,
    output wire          deliver_error,
    input  wire          deliver_grant,
    input  wire          deliver_done
);


    wire         engine_clock;
    reg          engine_reset;
    wire         clock_enable;
    wire         receive_busy;
    wire         transmit_busy;
    wire         transmit_pending;
    wire         credit_owed;
    wire         nothing_pending;

    // receive streams
    wire         rx_write_want;
    wire [5:0]   rx_write_line;

    // transmit streams
    wire [5:0]   tx_beat_line;
    wire [1:0]   tx_beat_pair_index;
    wire         tx_read_want;
    wire         tx_read_urgent;
    wire [5:0]   tx_read_line;
    wire [255:0] tx_read_return_data;

    // pool request, one stream at a time
    reg  [1:0]   request_stream;
    wire [1:0]   stream_granted;
    wire         choose_tx_read;
    wire         choose_rx_write;
    wire [1:0]   stream_next;
    wire [6:0]   line_next;
    wire [1:0]   pair_next;

    // transmit read returns
    reg          return_valid;
    reg  [3:0]   return_pair;

    // Take a local copy of the core reset, which also opens the gate
    always @(posedge clock) begin
        engine_reset <= reset;
    end

    // Run the engine while its partition runs or the engine is not quiet.
    // A stopped port can only be handed transmit beats: a beat present in
    // the fabric input register runs the clock, and the packet it leaves
    // pending keeps it running until the wake request, registered a cycle
    // later, takes over. A lone header beat leaves no later beat to do that.
    assign clock_enable = engine_reset | wake_clock_on | ~wake_engine_quiet | wake_request
                        | tx_beat_present | transmit_pending | (|request_stream);

    clock_gate u_gate (
        .clock_in    (clock),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .clock_out   (engine_clock)
    );

    engine_receive #(
        .PORT (PORT)
    ) u_receive (
        .clock                 (engine_clock),
        .reset                 (engine_reset),
        .scan_enable           (scan_enable),
        .link_reset            (status_in_reset),
        .word_valid            (rx_word_valid),
        .word_data             (rx_word_data),
        .word_kind             (rx_word_kind),
        .word_bytes            (rx_word_bytes),
        .word_error            (rx_word_error),
        .write_want            (rx_write_want),
        .write_line            (rx_write_line),
        .write_grant           (stream_granted[0]),
        .write_data            (pool_write_data),
        .header_write_request  (header_write_request),
        .header_write_entry    (header_write_entry),
        .header_write_data     (header_write_data),
        .header_write_grant    (header_write_grant),
        .deliver_request       (deliver_request),
        .deliver_header        (deliver_header),
        .deliver_entry         (deliver_entry),
        .deliver_row           (deliver_row),
        .deliver_pair          (deliver_pair),
        .deliver_last          (deliver_last),
        .deliver_bytes         (deliver_bytes),
        .deliver_error         (deliver_error),
        .deliver_grant         (deliver_grant),
        .deliver_done          (deliver_done),
        .credit_hold           (wake_engine_quiet),
        .credit_valid          (credit_return_valid),
        .credit_class          (credit_return_class),
        .credit_owed           (credit_owed),
        .busy                  (receive_busy)
    );

    engine_transmit u_transmit (
        .clock          (engine_clock),
        .reset          (engine_reset),
        .scan_enable    (scan_enable),
        .link_reset     (status_in_reset),
        .quiet          (wake_engine_quiet),
        .beat_valid     (tx_beat_valid),
        .beat_header    (tx_beat_header),
        .beat_last      (tx_beat_last),
        .beat_bytes     (tx_beat_bytes),
        .header_room    (tx_header_room),
        .payload_room   (tx_payload_room),
        .packet_open    (tx_packet_open),
        .accept         (tx_accept),
        .beat_write     (tx_beat_write),
        .beat_line      (tx_beat_line),
        .read_want      (tx_read_want),
        .read_urgent    (tx_read_urgent),
        .read_line      (tx_read_line),
        .read_grant     (stream_granted[1]),
        .read_return    (return_valid),
        .read_data      (tx_read_return_data),
        .word_valid     (tx_word_valid),
        .word_data      (tx_word_data),
        .word_kind      (tx_word_kind),
        .word_bytes     (tx_word_bytes),
        .word_ready     (tx_word_ready),
        .pending        (transmit_pending),
        .busy           (transmit_busy)
    );

    // Address of a payload beat's pool write, which the fabric link makes
    assign tx_beat_pair_index = tx_beat_line[1:0] + PORT[1:0];
    assign tx_beat_pair = 4'b0001 << tx_beat_pair_index;
    assign tx_beat_row = {PORT, 1'b1, tx_beat_line[5:2]};

    // Choose next cycle's request: a receive write, unless a transmit read
    // is close to its deadline. A granted stream sits out one cycle.
    assign stream_granted = request_stream & {2{pool_grant}};
    assign choose_tx_read = tx_read_want & ~stream_granted[1] & (tx_read_urgent | ~rx_write_want | stream_granted[0]);
    assign choose_rx_write = rx_write_want & ~stream_granted[0] & ~choose_tx_read;
    assign stream_next = {choose_tx_read, choose_rx_write};
    assign line_next = choose_tx_read ? {1'b1, tx_read_line} : {1'b0, rx_write_line};

    // Pair = line bits 1:0 plus the port number, modulo 4
    assign pair_next = line_next[1:0] + PORT[1:0];

    always @(posedge engine_clock) begin
        if (engine_reset) begin
            request_stream <= 2'b00;
            pool_request_urgent <= 1'b0;
            pool_request_pair <= 4'b0000;
            pool_request_row <= 8'd0;
        end else begin
            request_stream <= stream_next;
            pool_request_urgent <= choose_rx_write | (choose_tx_read & tx_read_urgent);
            pool_request_pair <= (|stream_next) ? (4'b0001 << pair_next) : 4'b0000;
            pool_request_row <= {PORT, line_next[6], line_next[5:2]};
        end
    end

    assign pool_request_write = request_stream[0];

    // A transmit read's line is on its pair's bank outputs in the cycle
    // after the grant
    always @(posedge engine_clock) begin
        if (engine_reset | status_in_reset) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= stream_granted[1];
        end
    end

    always @(posedge engine_clock) begin
        return_pair <= pool_request_pair;
    end

    assign tx_read_return_data = ({256{return_pair[0]}} & pool_read_data[255:0])
                               | ({256{return_pair[1]}} & pool_read_data[511:256])
                               | ({256{return_pair[2]}} & pool_read_data[767:512])
                               | ({256{return_pair[3]}} & pool_read_data[1023:768]);

    // Clock stop handshake with the partition
    assign nothing_pending = ~receive_busy & ~transmit_busy & ~(|request_stream) & ~return_valid;

    always @(posedge engine_clock) begin
        if (engine_reset) begin
            wake_engine_quiet <= 1'b0;
            wake_request <= 1'b0;
        end else begin
            if (wake_engine_quiet) begin
                wake_engine_quiet <= ~(wake_clock_on & ~wake_stop_request);
            end else begin
                wake_engine_quiet <= wake_stop_request & nothing_pending;
            end
            wake_request <= (wake_stop_request | wake_engine_quiet | ~wake_clock_on)
                          & (transmit_pending | credit_owed);
        end
    end

endmodule
