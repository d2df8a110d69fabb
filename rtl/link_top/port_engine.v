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

    // payload pool, one request a pair
    output reg  [3:0]    pool_request_pair,
    output reg  [3:0]    pool_request_write,
    output reg  [3:0]    pool_request_urgent,
    output wire [7:0]    pool_write_row,
    output wire [7:0]    pool_read_row,
    output wire [255:0]  pool_write_data,
    input  wire [3:0]    pool_grant,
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

    // pool requests, the receive write and the transmit read each at its pair
    reg  [3:0]   read_request_pair;
    reg  [3:0]   write_line_row;
    reg  [3:0]   read_line_row;
    wire         write_granted;
    wire         read_granted;
    wire         write_next;
    wire         read_next;
    wire [1:0]   write_pair_index;
    wire [1:0]   read_pair_index;
    wire [3:0]   write_pair_next;
    wire [3:0]   read_pair_next;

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
                        | tx_beat_present | transmit_pending | (|pool_request_pair);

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
        .write_grant           (write_granted),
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
        .read_grant     (read_granted),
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

    // Ask for the receive write and the transmit read side by side, each at
    // its own pair, so that neither waits for the other's grant. Where both
    // address one pair, the write is asked first and the read follows it. A
    // granted stream sits out one cycle while its state moves on.
    assign write_granted = |(pool_grant & pool_request_write);
    assign read_granted = |(pool_grant & read_request_pair);
    assign write_next = rx_write_want & ~write_granted;
    assign read_next = tx_read_want & ~read_granted;

    // Pair = line bits 1:0 plus the port number, modulo 4
    assign write_pair_index = rx_write_line[1:0] + PORT[1:0];
    assign read_pair_index = tx_read_line[1:0] + PORT[1:0];
    assign write_pair_next = {4{write_next}} & (4'b0001 << write_pair_index);
    assign read_pair_next = {4{read_next}} & (4'b0001 << read_pair_index) & ~write_pair_next;

    always @(posedge engine_clock) begin
        if (engine_reset) begin
            pool_request_pair <= 4'b0000;
            pool_request_write <= 4'b0000;
            pool_request_urgent <= 4'b0000;
            read_request_pair <= 4'b0000;
            write_line_row <= 4'd0;
            read_line_row <= 4'd0;
        end else begin
            pool_request_pair <= write_pair_next | read_pair_next;
            pool_request_write <= write_pair_next;
            pool_request_urgent <= write_pair_next | (read_pair_next & {4{tx_read_urgent}});
            read_request_pair <= read_pair_next;
            write_line_row <= rx_write_line[5:2];
            read_line_row <= tx_read_line[5:2];
        end
    end

    assign pool_write_row = {PORT, 1'b0, write_line_row};
    assign pool_read_row = {PORT, 1'b1, read_line_row};

    // A transmit read's line is on its pair's bank outputs in the cycle
    // after the grant
    always @(posedge engine_clock) begin
        if (engine_reset | status_in_reset) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= read_granted;
        end
    end

    always @(posedge engine_clock) begin
        return_pair <= read_request_pair;
    end

    assign tx_read_return_data = ({256{return_pair[0]}} & pool_read_data[255:0])
                               | ({256{return_pair[1]}} & pool_read_data[511:256])
                               | ({256{return_pair[2]}} & pool_read_data[767:512])
                               | ({256{return_pair[3]}} & pool_read_data[1023:768]);

    // Clock stop handshake with the partition
    assign nothing_pending = ~receive_busy & ~transmit_busy & ~(|pool_request_pair) & ~return_valid;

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
