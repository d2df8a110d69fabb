// SoC fabric model

`timescale 1ns/1ps

module soc_fabric_model (
    input  logic         core_clk,
    input  logic         fabric_reset,

    input  logic         fab_rx_valid,
    output logic         fab_rx_ready,
    input  logic [255:0] fab_rx_data,
    input  logic [2:0]   fab_rx_port,
    input  logic         fab_rx_header,
    input  logic         fab_rx_last,
    input  logic [4:0]   fab_rx_bytes,
    input  logic         fab_rx_error,

    output wire          fab_tx_valid,
    input  logic         fab_tx_ready,
    input  logic [7:0]   fab_tx_port_ready,
    output logic [255:0] fab_tx_data,
    output logic [2:0]   fab_tx_port,
    output logic         fab_tx_header,
    output logic         fab_tx_last,
    output logic [4:0]   fab_tx_bytes
);

  import link_pkg::*;
  import partner_pkg::*;

  // Scoreboards of each port, set by the bench
  packet_scoreboard to_soc[8];
  packet_scoreboard from_soc[8];

  // Settings
  bit  enabled = 0;
  int  rx_stall_percent = 0;
  bit  rx_hold = 0;
  int  tx_gap_percent = 0;
  bit  ignore_port_ready[8];
  bit  allow_cut[8];
  bit  lossy[8];
  realtime lossy_until[8];
  link_random random = new(31);

  // Counters
  longint cycle;
  int     cut_packets;

  // A beat counts only in a cycle in which its port's bit is high, unless sent against it on purpose
  logic offer_valid;
  assign fab_tx_valid = offer_valid && (fab_tx_port_ready[fab_tx_port] === 1'b1 || ignore_port_ready[fab_tx_port]);

  // Packets waiting to go out, per port
  link_packet tx_queue[8][$];
  link_packet tx_current[8];
  int         tx_beat_index[8];
  int         tx_turn;

  // Beat offered and not yet taken
  bit           rx_offered;
  logic [255:0] rx_held_data;
  logic [2:0]   rx_held_port;
  logic         rx_held_header;
  logic         rx_held_last;
  logic [4:0]   rx_held_bytes;
  logic         rx_held_error;

  // Packets being gathered, per port
  logic [127:0] rx_entry[8];
  bit           rx_in_packet[8];
  logic [7:0]   rx_payload[8][$];

  function automatic void send(input int port, input link_packet packet);
    tx_queue[port].push_back(packet);
    from_soc[port].add(packet);
  endfunction

  // Forget a packet that a reset cut short
  function automatic void drop_partial(input int port);
    if (rx_in_packet[port])
      cut_packets++;
    rx_in_packet[port] = 0;
  endfunction

  // Give up the packet that a port's reset cut, so the port restarts with a header beat
  function automatic void abandon_open(input int port);
    if (tx_current[port] != null && tx_beat_index[port] > 0) begin
      tx_current[port].optional = 1;
      tx_current[port] = null;
    end
  endfunction

  function automatic int pending(input int port);
    return tx_queue[port].size() + (tx_current[port] != null ? 1 : 0);
  endfunction

  // Beat format toward the block: a header beat, then payload beats of 32 bytes
  function automatic int beat_count(input link_packet packet);
    return 1 + (packet.has_payload() ? (packet.length() + 31) / 32 : 0);
  endfunction

  function automatic void make_beat(input link_packet packet, input int index, output logic [255:0] data,
                                    output logic header, output logic last, output logic [4:0] bytes);
    int count;
    count = beat_count(packet);
    data = '0;
    header = index == 0;
    last = index == count - 1;
    bytes = 5'd31;
    if (index == 0) begin
      data[95:0] = {packet.dw[2], packet.dw[1], packet.dw[0]};
      bytes = 5'd11;
      return;
    end
    for (int i = 0; i < 32; i++) begin
      int position;
      position = (index - 1) * 32 + i;
      if (position < packet.length())
        data[8*i +: 8] = packet.payload_byte(position);
    end
    if (last)
      bytes = 5'((packet.length() - 1) % 32);
  endfunction

  // Beat format from the block: the header entry, then payload beats
  function automatic void take_beat();
    int port;
    logic [7:0] none[$];
    port = fab_rx_port;
    if (fab_rx_header) begin
      check(fab_rx_bytes == 5'd15 && fab_rx_data[255:128] == '0,
            $sformatf("fabric: port %0d header beat with %0d bytes or upper bits set", port, fab_rx_bytes));
      if (rx_in_packet[port] && allow_cut[port])
        cut_packets++;
      else if (rx_in_packet[port])
        fail($sformatf("fabric: port %0d header beat inside a packet", port));
      rx_entry[port] = fab_rx_data[127:0];
      rx_payload[port].delete();
      // A header beat that ends a data packet is checked by the scoreboard: only a payload aborted
      // before its first whole line ends there
      if (fab_rx_last) begin
        to_soc[port].deliver(rx_entry[port], 1, 0, none, fab_rx_error);
        rx_in_packet[port] = 0;
      end else
        rx_in_packet[port] = 1;
      return;
    end
    if (!rx_in_packet[port]) begin
      fail($sformatf("fabric: port %0d payload beat without a header", port));
      return;
    end
    check(fab_rx_last || fab_rx_bytes == 5'd31, $sformatf("fabric: port %0d payload beat with %0d bytes before the last",
                                                          port, fab_rx_bytes + 1));
    for (int i = 0; i < 32; i++)
      if (!fab_rx_last || i <= fab_rx_bytes)
        rx_payload[port].push_back(fab_rx_data[8*i +: 8]);
    if (fab_rx_last) begin
      to_soc[port].deliver(rx_entry[port], 1, 1, rx_payload[port], fab_rx_error);
      rx_in_packet[port] = 0;
    end
  endfunction

  initial begin
    fab_rx_ready = 0;
    offer_valid = 0;
    fab_tx_data = 0;
    fab_tx_port = 0;
    fab_tx_header = 0;
    fab_tx_last = 0;
    fab_tx_bytes = 0;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (fabric_reset || !enabled) begin
      fab_rx_ready <= 0;
      offer_valid <= 0;
      for (int p = 0; p < 8; p++)
        rx_in_packet[p] = 0;
    end else begin
      // Receive; an offered beat holds until it is taken
      if (rx_offered && (fab_rx_valid !== 1'b1 || fab_rx_data !== rx_held_data || fab_rx_port !== rx_held_port ||
                         fab_rx_header !== rx_held_header || fab_rx_last !== rx_held_last ||
                         fab_rx_bytes !== rx_held_bytes || fab_rx_error !== rx_held_error))
        fail($sformatf("fabric: port %0d beat changed or withdrawn before it was taken", rx_held_port));
      rx_offered = fab_rx_valid === 1'b1 && !fab_rx_ready;
      rx_held_data = fab_rx_data;
      rx_held_port = fab_rx_port;
      rx_held_header = fab_rx_header;
      rx_held_last = fab_rx_last;
      rx_held_bytes = fab_rx_bytes;
      rx_held_error = fab_rx_error;
      if (fab_rx_valid === 1'b1 && fab_rx_ready)
        take_beat();
      fab_rx_ready <= !rx_hold && random.below(100) >= rx_stall_percent;

      // Transmit: a beat is taken with valid and ready both high
      if (fab_tx_valid && fab_tx_ready === 1'b1 && tx_current[fab_tx_port] == null)
        fail($sformatf("fabric: port %0d beat taken after its packet was abandoned", fab_tx_port));
      else if (fab_tx_valid && fab_tx_ready === 1'b1) begin
        int port;
        port = fab_tx_port;
        // A beat sent against a low bit, or to a port in link reset, may be discarded with its packet
        if (fab_tx_port_ready[port] !== 1'b1)
          tx_current[port].optional = 1;
        if (lossy[port] || $realtime < lossy_until[port])
          tx_current[port].optional = 1;
        if (tx_beat_index[port] == 0)
          tx_current[port].sent_at = $realtime;
        tx_beat_index[port]++;
        if (tx_beat_index[port] == beat_count(tx_current[port]))
          tx_current[port] = null;
      end

      // Next beat: round robin over ports whose ready bit is set
      begin
        int chosen;
        chosen = -1;
        if (random.below(100) >= tx_gap_percent)
          for (int k = 0; k < 8; k++) begin
            int p;
            p = (tx_turn + k) % 8;
            if (tx_current[p] == null && tx_queue[p].size() > 0) begin
              tx_current[p] = tx_queue[p].pop_front();
              tx_beat_index[p] = 0;
            end
            if (chosen < 0 && tx_current[p] != null && (fab_tx_port_ready[p] === 1'b1 || ignore_port_ready[p]))
              chosen = p;
          end
        if (chosen >= 0) begin
          logic [255:0] data;
          logic header;
          logic last;
          logic [4:0] bytes;
          make_beat(tx_current[chosen], tx_beat_index[chosen], data, header, last, bytes);
          offer_valid <= 1;
          fab_tx_data <= data;
          fab_tx_port <= 3'(chosen);
          fab_tx_header <= header;
          fab_tx_last <= last;
          fab_tx_bytes <= bytes;
          tx_turn = (chosen + 1) % 8;
        end else begin
          offer_valid <= 0;
          fab_tx_data <= {8{mix32(32'(cycle))}};
        end
      end
    end
  end

endmodule
