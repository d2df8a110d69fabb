// Port engine model, the top's side of one partition

`timescale 1ns/1ps

module port_engine_model #(
    parameter int PORT = 0
) (
    input  logic         core_clk,
    input  logic         engine_reset,

    input  logic         rx_word_valid,
    input  logic [31:0]  rx_word_data,
    input  logic [1:0]   rx_word_kind,
    input  logic [1:0]   rx_word_bytes,
    input  logic         rx_word_error,

    output logic         tx_word_valid,
    output logic [31:0]  tx_word_data,
    output logic [1:0]   tx_word_kind,
    output logic [1:0]   tx_word_bytes,
    input  logic         tx_word_ready,

    input  logic         retry_write_valid,
    input  logic [1:0]   retry_write_entry,
    input  logic [1:0]   retry_write_word,
    input  logic [31:0]  retry_write_data,
    input  logic         retry_read_valid,
    input  logic [1:0]   retry_read_entry,
    output logic         retry_return_valid,
    output logic [127:0] retry_return_data,

    output logic         credit_return_valid,
    output logic         credit_return_class,

    output logic         config_valid,
    output logic [3:0]   config_address,
    output logic [23:0]  config_data,
    input  logic         config_ack,

    input  logic [2:0]   status_link_state,
    input  logic         status_in_reset,
    input  logic [3:0]   status_event,

    output logic         wake_request,
    output logic         wake_engine_quiet,
    input  logic         wake_stop_request,
    input  logic         wake_clock_on
);

  import link_pkg::*;
  import partner_pkg::*;

  // Settings
  bit  enabled = 0;
  int  retry_latency_min = 7;
  int  retry_latency_max = 7;
  int  free_delay = 6;
  bit  hold_credits = 0;
  int  tx_gap_percent = 0;
  bit  wake_at_stop = 0;
  bit  unknown_idle_data = 0;
  link_random random = new(PORT + 17);
  packet_scoreboard to_engine;
  packet_scoreboard from_engine;

  // Counters
  longint cycle;
  int  event_count[4];
  int  retry_reads;
  int  max_retry_outstanding;
  int  buffers_held[2];


  // Retry store, starting from arbitrary contents
  logic [31:0] store[4][4];
  longint      read_due[$];
  logic [127:0] read_value[$];

  initial
    for (int e = 0; e < 4; e++)
      for (int w = 0; w < 4; w++)
        store[e][w] = mix32(32'(PORT * 16 + e * 4 + w + 32'h600D));

  // Transmit packets
  link_packet  tx_queue[$];
  link_packet  tx_current;
  int          tx_index;

  // Received packet being gathered
  logic [127:0] rx_entry;
  int           rx_header_words;
  bit           rx_in_payload;
  logic [7:0]   rx_payload[$];
  int           rx_expected_bytes;

  // Credit returns waiting
  longint       credit_due[$];
  bit           credit_class[$];

  bit           in_reset_seen;
  bit           quiet;

  function automatic void send(input link_packet packet);
    tx_queue.push_back(packet);
    from_engine.add(packet);
  endfunction

  function automatic bit has_work();
    return tx_queue.size() > 0 || tx_current != null || (credit_due.size() > 0 && !hold_credits);
  endfunction

  function automatic logic [31:0] tx_word_at(input link_packet packet, input int index);
    logic [31:0] word;
    if (index < 3)
      return packet.dw[index];
    for (int i = 0; i < 4; i++) begin
      int position;
      position = (index - 3) * 4 + i;
      word[8*i +: 8] = position < packet.length() ? packet.payload_byte(position) : 8'h00;
    end
    return word;
  endfunction

  function automatic int tx_word_count(input link_packet packet);
    return 3 + (packet.has_payload() ? (packet.length() + 3) / 4 : 0);
  endfunction

  function automatic void free_buffer(input bit buffer_class);
    buffers_held[buffer_class]--;
    credit_due.push_back(cycle + free_delay);
    credit_class.push_back(buffer_class);
  endfunction

  // Every buffer is free again after a link reset
  function automatic void return_all_buffers();
    credit_due.delete();
    credit_class.delete();
    buffers_held[0] = 0;
    buffers_held[1] = 0;
    for (int i = 0; i < CLASS0_BUFFERS; i++) begin
      credit_due.push_back(cycle + 1);
      credit_class.push_back(0);
    end
    for (int i = 0; i < CLASS1_BUFFERS; i++) begin
      credit_due.push_back(cycle + 1);
      credit_class.push_back(1);
    end
  endfunction

  function automatic void drop_received();
    rx_header_words = 0;
    rx_in_payload = 0;
    rx_payload.delete();
  endfunction

  function automatic void take_header(input logic [127:0] entry);
    bit buffer_class;
    logic [7:0] none[$];
    buffer_class = entry[4:0] == TYPE_DPH && entry[31:16] != 0;
    if (buffers_held[buffer_class] >= (buffer_class ? CLASS1_BUFFERS : CLASS0_BUFFERS))
      fail($sformatf("engine %0d: header %08h arrives with every class %0d buffer in use", PORT, entry[63:32],
                     buffer_class));
    buffers_held[buffer_class]++;
    if (buffer_class && !entry[115]) begin
      rx_in_payload = 1;
      rx_expected_bytes = int'(entry[31:16]);
      rx_payload.delete();
    end else begin
      to_engine.deliver(entry, 1, 0, none, 0);
      free_buffer(buffer_class);
    end
  endfunction

  function automatic void take_word();
    bit buffer_class;
    if (rx_word_kind == 2'd3) begin
      if (!rx_in_payload)
        fail($sformatf("engine %0d: payload abort outside a payload", PORT));
      else
        free_buffer(1);
      drop_received();
      return;
    end
    if (rx_word_kind == 2'd0) begin
      if (rx_in_payload) begin
        fail($sformatf("engine %0d: header word inside a payload", PORT));
        drop_received();
      end
      rx_entry[32*rx_header_words +: 32] = rx_word_data;
      rx_header_words++;
      if (rx_header_words == 4) begin
        rx_header_words = 0;
        take_header(rx_entry);
      end
      return;
    end
    if (!rx_in_payload) begin
      fail($sformatf("engine %0d: payload word with no payload due", PORT));
      return;
    end
    if (rx_header_words != 0)
      fail($sformatf("engine %0d: payload word inside a header", PORT));
    for (int i = 0; i < 4; i++)
      if (rx_word_kind == 2'd1 || i <= rx_word_bytes)
        rx_payload.push_back(rx_word_data[8*i +: 8]);
    if (rx_word_kind == 2'd2) begin
      to_engine.deliver(rx_entry, 1, 1, rx_payload, rx_word_error);
      free_buffer(1);
      drop_received();
    end else if (rx_payload.size() > rx_expected_bytes)
      fail($sformatf("engine %0d: payload longer than its header says", PORT));
  endfunction

  initial begin
    tx_word_valid = 0;
    tx_word_data = 0;
    tx_word_kind = 0;
    tx_word_bytes = 0;
    retry_return_valid = 0;
    retry_return_data = 0;
    credit_return_valid = 0;
    credit_return_class = 0;
    config_valid = 0;
    config_address = 0;
    config_data = 0;
    wake_request = 0;
    wake_engine_quiet = 0;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (engine_reset || !enabled) begin
      tx_word_valid <= 0;
      retry_return_valid <= 0;
      credit_return_valid <= 0;
      wake_request <= 0;
      wake_engine_quiet <= 0;
      quiet = 0;
      in_reset_seen = 1;
      read_due.delete();
      read_value.delete();
      credit_due.delete();
      credit_class.delete();
      drop_received();
      if (tx_current != null && tx_index > 0)
        tx_current = null;
      if (unknown_idle_data) begin
        tx_word_data <= 'x;
        tx_word_kind <= 'x;
        tx_word_bytes <= 'x;
        retry_return_data <= 'x;
        credit_return_class <= 1'bx;
      end
    end else begin
      // Events and link reset
      for (int i = 0; i < 4; i++)
        if (status_event[i] === 1'b1)
          event_count[i]++;
      if (status_in_reset === 1'b1 && !in_reset_seen) begin
        in_reset_seen = 1;
        drop_received();
        credit_due.delete();
        credit_class.delete();
        from_engine.link_reset();
        to_engine.link_reset();
        if (tx_current != null && tx_index > 0)
          tx_current = null;
      end else if (status_in_reset === 1'b0 && in_reset_seen) begin
        in_reset_seen = 0;
        drop_received();
        from_engine.link_reset();
        to_engine.link_reset();
        return_all_buffers();
      end

      // Received words; none is taken in link reset, where only an abort may come
      if (rx_word_valid === 1'b1) begin
        if (wake_clock_on !== 1'b1)
          fail($sformatf("engine %0d: received word held while the port clock is stopped", PORT));
        if (status_in_reset === 1'b1) begin
          if (rx_word_kind !== 2'd3)
            fail($sformatf("engine %0d: received word during link reset", PORT));
        end else
          take_word();
      end

      // Retry store writes and reads
      if (retry_write_valid === 1'b1)
        store[retry_write_entry][retry_write_word] = retry_write_data;
      if (retry_read_valid === 1'b1) begin
        longint due;
        due = cycle + random.range(retry_latency_min, retry_latency_max);
        if (read_due.size() > 0 && due <= read_due[read_due.size() - 1])
          due = read_due[read_due.size() - 1] + 1;
        read_due.push_back(due);
        read_value.push_back({store[retry_read_entry][3], store[retry_read_entry][2],
                              store[retry_read_entry][1], store[retry_read_entry][0]});
        retry_reads++;
        if (read_due.size() > max_retry_outstanding)
          max_retry_outstanding = read_due.size();
        if (read_due.size() > 1)
          fail($sformatf("engine %0d: a second retry read while one is outstanding", PORT));
      end
      if (read_due.size() > 0 && read_due[0] <= cycle + 1) begin
        void'(read_due.pop_front());
        retry_return_valid <= 1;
        retry_return_data <= read_value.pop_front();
      end else if (unknown_idle_data) begin
        retry_return_valid <= 0;
        retry_return_data <= 'x;
      end else begin
        retry_return_valid <= 0;
        retry_return_data <= {mix32(32'(cycle)), mix32(32'(cycle + 1)), mix32(32'(cycle + 2)), mix32(32'(cycle + 3))};
      end

      // Clock stop handshake
      if (!quiet && wake_stop_request === 1'b1 && !has_work() && tx_word_valid == 0)
        quiet = 1;
      else if (quiet && wake_clock_on === 1'b1 && wake_stop_request === 1'b0)
        quiet = 0;
      wake_engine_quiet <= quiet;
      // The top's engine asks for the port only while a clock stop is under way or the clock is stopped
      if (wake_at_stop)
        wake_request <= has_work() && (wake_stop_request === 1'b1 || quiet || wake_clock_on !== 1'b1);
      else
        wake_request <= has_work();

      // Credit returns, one a cycle
      if (!quiet && !hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle && !in_reset_seen) begin
        void'(credit_due.pop_front());
        credit_return_valid <= 1;
        credit_return_class <= credit_class.pop_front();
      end else begin
        credit_return_valid <= 0;
        if (unknown_idle_data)
          credit_return_class <= 1'bx;
      end

      // Transmit words
      if (tx_word_valid && tx_word_ready === 1'b1) begin
        if (status_in_reset === 1'b1)
          fail($sformatf("engine %0d: transmit word taken during link reset", PORT));
        if (tx_index == 0)
          tx_current.sent_at = $realtime;
        tx_index++;
        if (tx_index == tx_word_count(tx_current))
          tx_current = null;
      end
      // Start the next packet, now and then after a gap
      if (tx_current == null) begin
        bit start;
        start = tx_queue.size() > 0 && !quiet;
        if (start && tx_gap_percent > 0)
          start = random.below(100) >= tx_gap_percent;
        if (start) begin
          tx_current = tx_queue.pop_front();
          tx_index = 0;
        end
      end
      if (tx_current != null && !quiet) begin
        tx_word_valid <= 1;
        tx_word_data <= tx_word_at(tx_current, tx_index);
        tx_word_kind <= tx_index < 3 ? 2'd0 : (tx_index == tx_word_count(tx_current) - 1 ? 2'd2 : 2'd1);
        tx_word_bytes <= tx_index < 3 ? 2'd0 : 2'((tx_current.length() - 1) % 4);
      end else if (unknown_idle_data) begin
        tx_word_valid <= 0;
        tx_word_data <= 'x;
        tx_word_kind <= 'x;
        tx_word_bytes <= 'x;
      end else begin
        tx_word_valid <= 0;
        tx_word_data <= mix32(32'(cycle));
      end
    end
  end

  // Configuration write, held until acknowledged
  task automatic config_write(input logic [3:0] address, input logic [23:0] value);
    int waited;
    config_valid <= 1;
    config_address <= address;
    config_data <= value;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (config_ack !== 1'b1 && waited < 20000);
    if (config_ack !== 1'b1)
      fail($sformatf("engine %0d: configuration write %0d not acknowledged", PORT, address));
    config_valid <= 0;
    if (unknown_idle_data) begin
      config_address <= 'x;
      config_data <= 'x;
    end
  endtask

endmodule
