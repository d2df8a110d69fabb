// Link partner and delivery scoreboard

`timescale 1ns/1ps

package partner_pkg;

  import link_pkg::*;

  // Expected deliveries of one port in one direction, in send order
  class packet_scoreboard;
    string      name;
    link_packet expected[$];
    bit         delivered_ids[int unsigned];
    bit         rejected_ids[int unsigned];
    int         delivered_count;
    int         lost_count;
    bit         damage_allowed;
    int         damaged_count;

    function new(input string scoreboard_name);
      name = scoreboard_name;
    endfunction

    // Count a lost or damaged packet while the bench allows it, else fail
    function void damaged(input string message);
      if (damage_allowed) begin
        damaged_count++;
        $display("%0.3f ns: %s (allowed)", $realtime, message);
      end else
        fail(message);
    endfunction

    function void add(input link_packet packet);
      expected.push_back(packet);
    endfunction

    // A link reset may lose every packet already handed to the link
    function void link_reset();
      foreach (expected[i])
        if (expected[i].sent_at > 0)
          expected[i].optional = 1;
    endfunction

    // The receiver refused this copy, so only a replay can deliver it
    function void mark_rejected(input int unsigned id);
      rejected_ids[id] = 1;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (expected[i])
        if (!expected[i].optional)
          count++;
      return count;
    endfunction

    // Check one delivered header with its payload against the next expected packet
    function void deliver(input logic [127:0] entry, input bit check_link_fields, input bit with_payload,
                          input logic [7:0] payload[$], input bit payload_error);
      int unsigned id;
      link_packet packet;
      bit delayed;
      int aborted_length;
      id = entry[63:32];
      delayed = entry[115];
      if (delivered_ids.exists(id)) begin
        fail($sformatf("%s: packet %08h delivered twice", name, id));
        return;
      end
      while (expected.size() > 0 && expected[0].id != id && expected[0].optional) begin
        lost_count++;
        void'(expected.pop_front());
      end
      if (expected.size() == 0) begin
        fail($sformatf("%s: unexpected packet %08h delivered", name, id));
        return;
      end
      if (expected[0].id != id) begin
        int position;
        position = -1;
        foreach (expected[i])
          if (expected[i].id == id && position < 0)
            position = i;
        if (position < 0) begin
          fail($sformatf("%s: packet %08h delivered out of order, while %s is still due", name, id,
                         expected[0].describe()));
          return;
        end
        // Report what was skipped once, then go on from the delivered packet
        for (int i = 0; i < position; i++)
          if (!expected[i].optional)
            damaged($sformatf("%s: %s lost, packet %08h delivered after it", name, expected[i].describe(), id));
        lost_count += position;
        for (int i = 0; i < position; i++)
          void'(expected.pop_front());
      end
      packet = expected.pop_front();
      delivered_ids[id] = 1;
      delivered_count++;

      // Header fields
      check(entry[95:0] == {packet.dw[2], packet.dw[1], packet.dw[0]},
            $sformatf("%s: %s delivered with header %h", name, packet.describe(), entry[95:0]));
      check(entry[111:96] == header_crc16(entry[95:0]),
            $sformatf("%s: %s delivered with a wrong CRC-16 field", name, packet.describe()));
      check(lcw_ok(entry[127:112]), $sformatf("%s: %s delivered with a bad LCW", name, packet.describe()));
      if (check_link_fields)
        check(entry[127:112] == make_lcw(packet.seq, packet.replayed),
              $sformatf("%s: %s delivered with LCW %04h", name, packet.describe(), entry[127:112]));
      if (delayed && !packet.replayed && !rejected_ids.exists(id))
        fail($sformatf("%s: %s delivered as a replay, but no copy was refused", name, packet.describe()));

      // Payload; one that a framing error cut short keeps the whole 32-byte lines of the words passed
      // before the abort. The partition holds back the final word until it can mark it last, so that word
      // never arrives, and a payload of whole lines loses its last line.
      aborted_length = ((packet.length() + 3) / 4 - 1) * 4 / 32 * 32;
      if (packet.credit_class() && !delayed && packet.corrupt_dppend && aborted_length <= 0) begin
        check(!with_payload && payload_error,
              $sformatf("%s: %s, aborted before its first whole line, delivered with %0d bytes and error flag %0d",
                        name, packet.describe(), payload.size(), payload_error));
      end else if (packet.credit_class() && !delayed) begin
        int expected_length;
        expected_length = packet.corrupt_dppend ? aborted_length : packet.length();
        if (!with_payload) begin
          damaged($sformatf("%s: %s delivered without its payload", name, packet.describe()));
          return;
        end
        if (payload.size() != expected_length) begin
          damaged($sformatf("%s: %s delivered with %0d payload bytes", name, packet.describe(), payload.size()));
          return;
        end
        for (int i = 0; i < payload.size(); i++)
          if (payload[i] !== packet.payload_byte(i)) begin
            damaged($sformatf("%s: %s payload byte %0d is %02h, expected %02h", name, packet.describe(), i,
                              payload[i], packet.payload_byte(i)));
            return;
          end
        if (payload_error != (packet.corrupt_crc32 || packet.corrupt_dppend))
          damaged($sformatf("%s: %s payload error flag %0d, expected %0d", name, packet.describe(), payload_error,
                            packet.corrupt_crc32 || packet.corrupt_dppend));
      end else if (with_payload)
        fail($sformatf("%s: %s delivered with a payload", name, packet.describe()));
      else
        check(!payload_error, $sformatf("%s: %s delivered with the error flag and no payload", name,
                                        packet.describe()));
      packet.delivered = 1;
    endfunction

    // Every packet that had to arrive has arrived
    function void final_check();
      foreach (expected[i])
        if (!expected[i].optional) begin
          fail($sformatf("%s: %s never delivered", name, expected[i].describe()));
          break;
        end
    endfunction
  endclass

  typedef enum {POWER_U0, POWER_ENTRY, POWER_LOW} partner_power;

  // Device side of one port: lane transmitters, lane receivers and the link layer
  class usb_partner;
    int               port;
    string            name;
    link_random       random;
    packet_scoreboard to_dut;
    packet_scoreboard from_dut;

    // Transmit lanes toward the port under test
    link_byte_queue   out;
    logic [22:0]      tx_lfsr[2];
    bit               tx_enabled;
    int               tx_position;
    bit               tx_block_data;
    int               tx_data_blocks;
    int               tx_warmup;
    int               warmup_blocks;
    int               warmup_since_skp;
    bit               tx_force_skp;
    int               extra_warmup_sets;
    bit               tx_rewarm;
    int               tx_cycles;
    int               valid_low_slot;
    int               valid_cluster;
    int               valid_low_shift;
    int               valid_low_run;
    bit               tx_block_other;
    int               other_control_blocks;
    int               skpend_lost_lane;
    int               skpend_lost_armed;
    bit               skpend_lost_in_run;
    bit               skpend_run_placed;

    // Receive lanes from the port under test
    lane_receiver     lane_in[2];
    link_parser       parser;
    bit               seen_transmitter;

    // Link layer, our headers to the port
    link_packet       send_queue[$];
    link_packet       unacked[$];
    link_packet       replay[$];
    logic [2:0]       tx_seq;
    int               remote_credit[2];
    logic [1:0]       remote_last[2];
    logic [15:0]      commands[$];
    bit [1:0]         command_corrupt[$];
    bit               trace;
    logic [2:0]       corrupt_code;
    bit [1:0]         corrupt_mask;
    int               corrupt_armed;
    int               corrupt_class;
    bit               drop_next_header;
    int               ignore_armed;
    logic [2:0]       ignore_code;
    link_packet       acked[$];
    link_packet       forced[$];
    int               pending_limit_ns;
    realtime          progress_at;
    int               pending_replays;
    int               lup_interval_ns;
    realtime          lup_sent_at;
    int               lup_sent;

    // Link layer, the port's headers to us
    logic [2:0]       rx_seq;
    bit               waiting_lrty;
    int               local_free[2];
    int               local_buffers[2];
    logic [1:0]       local_last[2];
    int               free_delay;
    int               free_delay_max;
    int               free_timer[$];
    bit               free_class[$];
    int               expect_payload;
    logic [127:0]     pending_entry;
    bit               corrupt_next_header;
    int               corrupt_replayed;
    int               replayed_since_lrty;
    bit               hold_lrty_answers;
    int               held_lrty_answers;

    // Power management
    partner_power     power;
    bit               refuse_low_power;
    int               refuse_count;
    bit               asleep;
    int               ignored_asleep;
    int               wakes_started;
    realtime          lgo_received_at;
    realtime          lcrd_sent_at;
    realtime          lcrd_received_at;
    int               low_power_requests;
    int               low_power_accepted;
    int               asked_state;
    int               lau_received;
    int               lxu_received;
    int               lup_received;
    int               lgo_repeats;
    realtime          ignored_at;
    realtime          activity_at;
    realtime          lgo_activity_at;
    bit               log_answers;
    int               answer_log[$];
    int               header_log[$];

    // PHY settings and observations, shared with the port model
    int               rx_period_ps;
    int               rx_period_fs;
    int               tx_period_ps;
    int               lane1_phase_ps;
    int               lane1_skew;
    bit               phy_enabled;
    bit               phy_ready_withheld;
    bit               wake_requested;
    bit               ignore_lfps;
    int               bad_block_headers;
    realtime          wake_started_at;
    int               lfps_bursts_seen;
    int               last_lfps_cycles;
    int               u1_to_u2_cycles;
    int               lfps_to_p3_cycles;
    bit               hold_buffers;
    int               power_state;

    // Counters for the checks of a run
    int               lbad_received;
    int               lbad_sent;
    int               replayed_after_lbad;
    int               lrty_received;
    int               timed_replays;
    int               repeated_lgood;
    int               duplicates_received;
    int               link_starts;
    realtime          last_lbad_sent_at;
    realtime          last_turnaround;
    realtime          worst_turnaround;
    bit               replay_pending;
    longint           lrty_idle_mark;
    bit               gap_armed;
    int               last_replay_gap;
    int               worst_replay_gap;

    function new(input int port_number, input int unsigned seed);
      port = port_number;
      name = $sformatf("port %0d", port_number);
      random = new(seed * 97 + port_number);
      to_dut = new($sformatf("port %0d partner to host", port_number));
      from_dut = new($sformatf("port %0d host to partner", port_number));
      out = new();
      parser = new();
      lane_in[0] = new($sformatf("port %0d lane 0", port_number));
      lane_in[1] = new($sformatf("port %0d lane 1", port_number));
      free_delay = 4;
      local_buffers[0] = CLASS0_BUFFERS;
      local_buffers[1] = CLASS1_BUFFERS;
      corrupt_class = -1;
      corrupt_replayed = -1;
      skpend_lost_lane = -1;
      rx_period_ps = 3199;
      warmup_blocks = 8;
      tx_period_ps = 3200;
      lane1_phase_ps = 900;
      lane1_skew = 1;
      valid_low_slot = int'(random.below(33));
      tx_enabled = 0;
      power = POWER_U0;
    endfunction

    // Fresh link: sequence numbers, credits and scramblers start again
    function void start_link();
      link_starts++;
      out.clear();
      commands.delete();
      command_corrupt.delete();
      unacked.delete();
      replay.delete();
      acked.delete();
      forced.delete();
      tx_seq = 0;
      remote_credit[0] = 0;
      remote_credit[1] = 0;
      remote_last[0] = 2'd3;
      remote_last[1] = 2'd3;
      rx_seq = 0;
      waiting_lrty = 0;
      local_free[0] = local_buffers[0];
      local_free[1] = local_buffers[1];
      local_last[0] = 2'd3;
      local_last[1] = 2'd3;
      free_timer.delete();
      free_class.delete();
      expect_payload = 0;
      parser.reset();
      power = POWER_U0;
      // Every buffer starts held, so the first LCRDs advertise them
      for (int i = 0; i < local_buffers[0]; i++)
        advertise(0);
      for (int i = 0; i < local_buffers[1]; i++)
        advertise(1);
      restart_transmitter();
      tx_enabled = 1;
    endfunction

    // The port dropped its link: whatever was in flight may be lost
    function void link_down();
      to_dut.link_reset();
      from_dut.link_reset();
      foreach (unacked[i])
        unacked[i].optional = 1;
      unacked.delete();
      replay.delete();
      out.clear();
      commands.delete();
      command_corrupt.delete();
      tx_enabled = 0;
      forced.delete();
      parser.reset();
    endfunction

    // Idle blocks and a SKP ordered set before any packet, so the port can lock and sync
    function void restart_transmitter();
      tx_lfsr[0] = SCRAMBLER_SEED;
      tx_lfsr[1] = SCRAMBLER_SEED;
      tx_position = 0;
      tx_data_blocks = 0;
      tx_warmup = warmup_blocks;
      warmup_since_skp = 0;
      tx_force_skp = 0;
      tx_rewarm = 0;
    endfunction

    // Resume after a low-power exit; blocks and scrambler carry on where the clocks stopped
    function void resume_transmitter();
      if (tx_warmup == 0)
        tx_warmup = 4;
      power = POWER_U0;
    endfunction

    function void send(input link_packet packet);
      send_queue.push_back(packet);
      to_dut.add(packet);
    endfunction

    // An LCRD carries the running count of freed buffers of its class, modulo 4
    function void advertise(input bit buffer_class);
      local_last[buffer_class] = local_last[buffer_class] + 2'd1;
      queue_command(make_command(LC_LCRD, {buffer_class, local_last[buffer_class]}), 2'b00);
    endfunction

    // Replay headers the port has already acknowledged, as after an early timer
    function void force_replay(input int count);
      queue_command(make_command(LC_LRTY, 3'd0), 2'b00);
      for (int i = acked.size() > count ? acked.size() - count : 0; i < acked.size(); i++) begin
        link_packet copy;
        copy = new(acked[i].id, acked[i].dw[0][4:0], acked[i].length());
        copy.seq = acked[i].seq;
        copy.delayed = 1;
        forced.push_back(copy);
      end
    endfunction

    // Ask the port for a low-power state, as a device may
    function void request_low_power(input int state);
      asked_state = state;
      queue_command(make_command(LC_LGO_U, 3'(state)), 2'b00);
    endfunction

    function void queue_command(input logic [15:0] command, input bit [1:0] corrupt);
      commands.push_back(command);
      command_corrupt.push_back(corrupt);
    endfunction

    function bit idle();
      return send_queue.size() == 0 && unacked.size() == 0 && replay.size() == 0 && commands.size() == 0
             && free_timer.size() == 0 && expect_payload == 0 && !out.holds_packet() && parser.between_packets();
    endfunction

    // Choose what follows on the link once the byte queue runs short
    function void fill();
      link_packet packet;
      bit packet_class;
      if (out.size() >= 4)
        return;
      if (commands.size() > 0) begin
        logic [15:0] command;
        bit [1:0] corrupt;
        command = commands.pop_front();
        corrupt = command_corrupt.pop_front();
        if (corrupt_armed > 0 && command[10:8] == corrupt_code &&
            (corrupt_code != LC_LCRD || corrupt_class < 0 || command[2] == corrupt_class[0])) begin
          corrupt = corrupt_mask;
          corrupt_armed--;
        end
        out.push_command(command, corrupt);
        if (command[10:8] == LC_LCRD)
          lcrd_sent_at = $realtime;
        if (command[10:8] != LC_LUP)
          activity_at = $realtime;
        return;
      end
      if (power != POWER_U0)
        return;
      if (forced.size() > 0) begin
        if (log_answers)
          header_log.push_back(int'(forced[0].seq));
        activity_at = $realtime;
        out.push_header(forced.pop_front());
        return;
      end
      if (replay.size() > 0) begin
        packet = replay.pop_front();
        packet.delayed = 1;
        packet.replayed = 1;
        packet.corrupt_crc16 = 0;
        packet.corrupt_lcw = 0;
        if (log_answers)
          header_log.push_back(int'(packet.seq));
        activity_at = $realtime;
        out.push_header(packet);
        return;
      end
      if (send_queue.size() == 0 || unacked.size() >= RETRY_ENTRIES)
        return;
      packet_class = send_queue[0].credit_class();
      if (remote_credit[packet_class] == 0)
        return;
      packet = send_queue.pop_front();
      remote_credit[packet_class]--;
      packet.seq = tx_seq;
      tx_seq++;
      packet.sent_at = $realtime;
      activity_at = $realtime;
      if (unacked.size() == 0)
        progress_at = $realtime;
      if (log_answers && !drop_next_header)
        header_log.push_back(int'(packet.seq));
      if (drop_next_header) begin
        drop_next_header = 0;
        $display("%0.3f ns: %s drops %s on the wire", $realtime, name, packet.describe());
      end else begin
        out.push_header(packet);
        if (packet.has_payload())
          out.push_payload(packet);
      end
      packet.corrupt_crc16 = 0;
      packet.corrupt_lcw = 0;
      unacked.push_back(packet);
    endfunction

    function logic [31:0] next_link_word();
      fill();
      return out.pop_word();
    endfunction

    // One cycle of lane 0's clock: both lanes' words for this slot
    function void tx_cycle(output logic valid, output logic [3:0] header0, output logic [31:0] data0,
                           output logic [3:0] header1, output logic [31:0] data1);
      bit low;
      valid = 0;
      header0 = 0;
      header1 = 0;
      data0 = 0;
      data1 = 0;
      if (!tx_enabled)
        return;
      tx_cycles++;
      link_timers();
      // A run of valid-low cycles that the bench asks for, on both lanes
      if (valid_low_run > 0) begin
        valid_low_run--;
        return;
      end
      if (valid_cluster > 1)
        low = ((tx_cycles + valid_low_shift) % (33 * valid_cluster)) < valid_cluster;
      else
        low = (tx_cycles % 33) == valid_low_slot;
      if (low)
        return;
      valid = 1;
      if (tx_position == 0) begin
        if (tx_rewarm) begin
          tx_rewarm = 0;
          tx_warmup = 4;
        end
        if (tx_warmup > 0 && warmup_since_skp < SKP_INTERVAL) begin
          tx_warmup--;
          warmup_since_skp++;
          tx_block_data = 1;
          if (tx_warmup == 0)
            tx_force_skp = 1;
        end else if (tx_warmup > 0) begin
          // A long warm-up keeps the SKP interval of the idle blocks
          warmup_since_skp = 0;
          tx_block_data = 0;
          tx_block_other = 0;
        end else if (tx_force_skp || tx_data_blocks >= SKP_INTERVAL) begin
          // Four more idle blocks and another SKP ordered set before the first link traffic
          if (tx_force_skp && extra_warmup_sets > 0) begin
            extra_warmup_sets--;
            tx_rewarm = 1;
          end
          tx_block_data = 0;
          tx_block_other = 0;
          tx_force_skp = 0;
          tx_data_blocks = 0;
          warmup_since_skp = 0;
          if (skpend_lost_armed > 0 && skpend_lost_in_run && valid_cluster > 1)
            place_run_in_set();
        end else if (other_control_blocks > 0 && tx_data_blocks % 8 == 5) begin
          // A control block that is not a SKP ordered set, on both lanes, between two data blocks
          tx_block_data = 0;
          tx_block_other = 1;
          other_control_blocks--;
        end else begin
          tx_block_data = 1;
          tx_data_blocks++;
        end
        header0 = tx_block_data ? BLOCK_DATA : BLOCK_CONTROL;
        header1 = header0;
        if (bad_block_headers > 0) begin
          bad_block_headers--;
          header0 = 4'b1111;
        end
      end
      if (tx_block_data) begin
        if (tx_warmup > 0 || tx_force_skp) begin
          data0 = scramble(tx_lfsr[0], 32'h0);
          data1 = scramble(tx_lfsr[1], 32'h0);
        end else begin
          data0 = scramble(tx_lfsr[0], next_link_word());
          data1 = scramble(tx_lfsr[1], next_link_word());
        end
      end else if (tx_block_other) begin
        data0 = 32'h5A0F_E1A5 ^ 32'(tx_position);
        data1 = 32'h5A0F_E1A5 ^ 32'(tx_position);
      end else if (tx_position == 3) begin
        data0 = {1'b0, tx_lfsr[0], SKPEND_BYTE};
        data1 = {1'b0, tx_lfsr[1], SKPEND_BYTE};
        // A SKPEND lost on one lane arrives as a word that ends the ordered set without it
        if (skpend_lost_armed > 0 && tx_warmup == 0 && (skpend_run_placed || !skpend_lost_in_run)) begin
          skpend_lost_armed--;
          skpend_run_placed = 0;
          if (skpend_lost_lane == 0)
            data0[7:0] = 8'h00;
          else
            data1[7:0] = 8'h00;
          $display("%0.3f ns: %s loses the SKPEND of lane %0d", $realtime, name, skpend_lost_lane);
        end
      end else begin
        data0 = SKP_WORD;
        data1 = SKP_WORD;
      end
      tx_position = (tx_position + 1) % 4;
      tick_buffers();
    endfunction

    // Pending timer, which replays every unacknowledged header, and the partner's own LUP
    function void link_timers();
      if (power != POWER_U0 || asleep)
        return;
      if (pending_limit_ns > 0 && unacked.size() > 0 && replay.size() == 0 &&
          $realtime - progress_at >= pending_limit_ns) begin
        progress_at = $realtime;
        pending_replays++;
        $display("%0.3f ns: %s pending timer expired, replays %0d headers", $realtime, name, unacked.size());
        foreach (unacked[i])
          replay.push_back(unacked[i]);
        queue_command(make_command(LC_LRTY, 3'd0), 2'b00);
      end
      if (lup_interval_ns > 0 && $realtime - lup_sent_at >= lup_interval_ns) begin
        lup_sent_at = $realtime;
        lup_sent++;
        queue_command(make_command(LC_LUP, 3'd0), 2'b00);
      end
    endfunction

    // Repeat both classes' counts, which a freed buffer may have moved on since the LRTY
    function void answer_lrty();
      queue_command(make_command(LC_LCRD, {1'b0, local_last[0]}), 2'b00);
      queue_command(make_command(LC_LCRD, {1'b1, local_last[1]}), 2'b00);
    endfunction

    // Send the answers held back, as many as asked for, and drop the rest
    function void release_lrty_answers(input int count);
      for (int i = 0; i < count && i < held_lrty_answers; i++)
        answer_lrty();
      held_lrty_answers = 0;
      hold_lrty_answers = 0;
    endfunction

    // Free one held buffer and let the held answers carry its LCRD, as when the buffer was freed
    // before the answers went out
    function void release_buffer_in_answer();
      if (free_timer.size() == 0)
        return;
      void'(free_timer.pop_front());
      local_free[free_class[0]]++;
      local_last[free_class[0]]++;
      void'(free_class.pop_front());
      release_lrty_answers(1);
    endfunction

    // Free one held buffer at once, as a buffer freed at a chosen time
    function void release_buffer();
      if (free_timer.size() == 0)
        return;
      void'(free_timer.pop_front());
      local_free[free_class[0]]++;
      advertise(free_class.pop_front());
    endfunction

    // Move the next run of valid-low cycles to just before the last word of this SKP ordered set. Only a
    // run due within the next 33 cycles is moved, by at most 30 cycles; a set with no run that close keeps
    // its SKPEND, and a later set is tried.
    function void place_run_in_set();
      int period;
      int due;
      period = 33 * valid_cluster;
      due = period - (tx_cycles + valid_low_shift) % period;
      if (due > 33)
        return;
      valid_low_shift = (valid_low_shift + due - 3 + period) % period;
      skpend_run_placed = 1;
      $display("%0.3f ns: %s moves its next run of %0d valid-low cycles by %0d cycles, into a SKP ordered set",
               $realtime, name, valid_cluster, due - 3);
    endfunction

    // Buffers that the device frees, each answered by an LCRD
    function void tick_buffers();
      for (int i = 0; i < free_timer.size(); i++)
        if (free_timer[i] > 0)
          free_timer[i]--;
      while (free_timer.size() > 0 && free_timer[0] == 0 && !hold_buffers) begin
        bit buffer_class;
        void'(free_timer.pop_front());
        buffer_class = free_class.pop_front();
        local_free[buffer_class]++;
        advertise(buffer_class);
      end
    endfunction

    // One cycle of the transmit clock: both lanes from the port under test
    function void rx_cycle(input logic valid0, input logic [3:0] header0, input logic [31:0] data0,
                           input logic valid1, input logic [3:0] header1, input logic [31:0] data1);
      bit was_silent;
      was_silent = lane_in[0].low_run >= 2;
      if (valid0 !== valid1)
        fail($sformatf("%s: transmit lanes disagree on valid", name));
      lane_in[0].cycle(valid0 === 1'b1, header0, data0);
      lane_in[1].cycle(valid1 === 1'b1, header1, data1);
      if (lane_in[0].low_run == 2) begin
        if (seen_transmitter)
          $display("%0.3f ns: %s transmitter silent, link down", $realtime, name);
        link_down();
        lane_in[1].restart();
      end
      if (was_silent && valid0 === 1'b1) begin
        seen_transmitter = 1;
        $display("%0.3f ns: %s transmitter running, link starts", $realtime, name);
        start_link();
      end
      bond();
    endfunction

    // Join the lanes block by block; both must carry SKP in the same slot
    function void bond();
      bit skp[2];
      bit data[2];
      while (lane_in[0].out_skp.size() > 0 && lane_in[1].out_skp.size() > 0) begin
        for (int lane = 0; lane < 2; lane++) begin
          skp[lane] = lane_in[lane].out_skp.pop_front();
          data[lane] = lane_in[lane].out_data.pop_front();
        end
        if (skp[0] != skp[1] || data[0] != data[1])
          fail($sformatf("%s: lanes carry different blocks in one slot", name));
        if (data[0] && data[1])
          for (int i = 0; i < 8; i++) begin
            logic [31:0] word;
            word = lane_in[i % 2].out_words.pop_front();
            if (trace)
              $display("%0.3f ns: %s link word %08h", $realtime, name, word);
            parser.push_word(word);
          end
        else begin
          for (int lane = 0; lane < 2; lane++)
            if (data[lane])
              for (int i = 0; i < 4; i++)
                void'(lane_in[lane].out_words.pop_front());
        end
      end
      while (parser.events.size() > 0)
        handle(parser.events.pop_front());
    endfunction

    function void handle(input link_event item);
      // A partner in U1 whose PHY is in P1 receives nothing; the bench's PHY keeps running when only the
      // partner entered the state
      if (asleep) begin
        ignored_asleep++;
        if (trace)
          $display("%0.3f ns: %s asleep, ignores %s", $realtime, name,
                   item.kind == EVENT_COMMAND ? "a link command" : "a packet");
        return;
      end
      case (item.kind)
        EVENT_COMMAND: handle_command(item);
        EVENT_HEADER: handle_header(item);
        EVENT_PAYLOAD: handle_payload(item);
        default: fail($sformatf("%s: framing error from the port: %s", name, item.text));
      endcase
    endfunction

    function void handle_command(input link_event item);
      logic [10:0] command;
      bit packet_class;
      if (!item.copy_ok[0] || !item.copy_ok[1] || item.copy[0] != item.copy[1])
        fail($sformatf("%s: link command copies %04h %04h", name, item.copy[0], item.copy[1]));
      if (!item.command_ok())
        return;
      command = item.command();
      if (trace)
        $display("%0.3f ns: %s received %s", $realtime, name, command_name(command));
      if (ignore_armed > 0 && command[10:8] == ignore_code) begin
        ignore_armed--;
        ignored_at = $realtime;
        $display("%0.3f ns: %s loses %s", $realtime, name, command_name(command));
        return;
      end
      if (command[10:8] == LC_LGO_U)
        lgo_activity_at = activity_at;
      if (command[10:8] != LC_LUP)
        activity_at = $realtime;
      check(command[7:3] == 0, $sformatf("%s: link command %03h has bits 7:3 set", name, command));
      case (command[10:8])
        LC_LGOOD: begin
          logic [2:0] behind;
          behind = tx_seq - command[2:0];
          if (log_answers)
            answer_log.push_back(int'(command[2:0]));
          if (unacked.size() > 0 && command[2:0] == unacked[0].seq) begin
            progress_at = $realtime;
            for (int i = 0; i < replay.size(); i++)
              if (replay[i] == unacked[0]) begin
                replay.delete(i);
                break;
              end
            acked.push_back(unacked.pop_front());
            if (acked.size() > RETRY_ENTRIES)
              void'(acked.pop_front());
          end else if (behind == 0 || behind > unacked.size() + RETRY_ENTRIES)
            fail($sformatf("%s: %s for a header never sent (next sequence %0d)", name, command_name(command),
                           tx_seq));
          else
            repeated_lgood++;
        end
        LC_LCRD: begin
          logic [1:0] gain;
          lcrd_received_at = $realtime;
          packet_class = command[2];
          gain = command[1:0] - remote_last[packet_class];
          remote_last[packet_class] = command[1:0];
          remote_credit[packet_class] += gain;
          check(remote_credit[packet_class] <= (packet_class ? CLASS1_BUFFERS : CLASS0_BUFFERS),
                $sformatf("%s: port advertised more class %0d credits than the device has", name, packet_class));
        end
        LC_LRTY: begin
          lrty_received++;
          lrty_idle_mark = item.idle_mark;
          gap_armed = 1;
          if (!waiting_lrty) begin
            timed_replays++;
            $display("%0.3f ns: %s port replays without an LBAD", $realtime, name);
          end
          waiting_lrty = 0;
          replayed_since_lrty = 0;
          // Answer a replay with both classes' counts, so a lost LCRD is made good
          if (hold_lrty_answers)
            held_lrty_answers++;
          else
            answer_lrty();
        end
        LC_LBAD: begin
          lbad_received++;
          if (log_answers)
            answer_log.push_back(-1);
          if (unacked.size() == 0)
            fail($sformatf("%s: LBAD with no header outstanding", name));
          replay.delete();
          foreach (unacked[i])
            replay.push_back(unacked[i]);
          queue_command(make_command(LC_LRTY, 3'd0), 2'b00);
        end
        LC_LGO_U: begin
          low_power_requests++;
          lgo_received_at = $realtime;
          if (command[2:0] < 1 || command[2:0] > 3)
            fail($sformatf("%s: LGO_U%0d", name, command[2:0]));
          if (refuse_count > 0) begin
            refuse_count--;
            queue_command(make_command(LC_LXU, 3'd0), 2'b00);
          end else if (!refuse_low_power && (idle() || command[2:0] == 3)) begin
            queue_command(make_command(LC_LAU, 3'd0), 2'b00);
            power = POWER_ENTRY;
            low_power_accepted++;
          end else
            queue_command(make_command(LC_LXU, 3'd0), 2'b00);
        end
        LC_LAU, LC_LXU: begin
          if (command[10:8] == LC_LAU)
            lau_received++;
          else
            lxu_received++;
          if (asked_state == 0)
            fail($sformatf("%s: %s received without an LGO_U", name, command_name(command)));
          else if (command[10:8] == LC_LAU)
            power = POWER_ENTRY;
          // Ask again at once after a refusal while repeats are left
          if (command[10:8] == LC_LXU && asked_state != 0 && lgo_repeats > 0) begin
            lgo_repeats--;
            request_low_power(asked_state);
          end else
            asked_state = 0;
        end
        default:
          lup_received++;
      endcase
    endfunction

    function void handle_header(input link_event item);
      int unsigned id;
      bit packet_class;
      bit follows;
      id = item.entry[63:32];
      activity_at = $realtime;
      if (trace)
        $display("%0.3f ns: %s received header %08h sequence %0d%s%s%s", $realtime, name, id, item.entry[114:112],
                 item.entry[115] ? " delayed" : "", waiting_lrty ? " while waiting" : "",
                 corrupt_next_header ? " to corrupt" : "");
      follows = item.entry[4:0] == TYPE_DPH && item.entry[31:16] != 0 && !item.entry[115];
      expect_payload = follows ? 2 : 0;
      check(item.crc16_ok, $sformatf("%s: header %08h from the port fails its CRC-16", name, id));
      check(item.lcw_ok, $sformatf("%s: header %08h from the port fails its LCW CRC-5", name, id));
      if (waiting_lrty) begin
        if (item.entry[115])
          replayed_after_lbad++;
        from_dut.mark_rejected(id);
        return;
      end
      if (item.entry[115]) begin
        if (replayed_since_lrty == corrupt_replayed) begin
          corrupt_replayed = -1;
          corrupt_next_header = 1;
        end
        replayed_since_lrty++;
      end
      if (corrupt_next_header) begin
        corrupt_next_header = 0;
        item.crc16_ok = 0;
      end
      if (item.entry[115] && gap_armed) begin
        gap_armed = 0;
        last_replay_gap = int'(item.idle_mark - lrty_idle_mark);
        if (last_replay_gap > worst_replay_gap)
          worst_replay_gap = last_replay_gap;
      end
      if (item.entry[115] && replay_pending) begin
        replay_pending = 0;
        last_turnaround = $realtime - last_lbad_sent_at;
        if (last_turnaround > worst_turnaround)
          worst_turnaround = last_turnaround;
      end
      if (item.crc16_ok && item.lcw_ok && item.entry[114:112] != rx_seq &&
          3'(rx_seq - item.entry[114:112]) <= RETRY_ENTRIES) begin
        // A replay of a header already delivered is acknowledged again
        check(item.entry[115], $sformatf("%s: header %08h sent again without the delayed bit", name, id));
        check(from_dut.delivered_ids.exists(id),
              $sformatf("%s: replay of sequence %0d is header %08h, which was never delivered", name,
                        item.entry[114:112], id));
        queue_command(make_command(LC_LGOOD, item.entry[114:112]), 2'b00);
        duplicates_received++;
        return;
      end
      if (!item.crc16_ok || !item.lcw_ok || item.entry[114:112] != rx_seq) begin
        if (item.crc16_ok && item.lcw_ok)
          fail($sformatf("%s: header %08h carries sequence %0d, expected %0d", name, id, item.entry[114:112], rx_seq));
        from_dut.mark_rejected(id);
        queue_command(make_command(LC_LBAD, 3'd0), 2'b00);
        lbad_sent++;
        last_lbad_sent_at = $realtime;
        replay_pending = 1;
        waiting_lrty = 1;
        return;
      end
      packet_class = item.entry[4:0] == TYPE_DPH && item.entry[31:16] != 0;
      if (local_free[packet_class] == 0)
        fail($sformatf("%s: header %08h sent without a class %0d credit", name, id, packet_class));
      else
        local_free[packet_class]--;
      queue_command(make_command(LC_LGOOD, rx_seq), 2'b00);
      rx_seq++;
      free_timer.push_back(free_delay_max > free_delay ? int'(random.range(free_delay, free_delay_max)) : free_delay);
      free_class.push_back(packet_class);
      if (follows) begin
        expect_payload = 1;
        pending_entry = item.entry;
      end else begin
        logic [7:0] none[$];
        from_dut.deliver(item.entry, 0, 0, none, 0);
      end
    endfunction

    function void handle_payload(input link_event item);
      activity_at = $realtime;
      if (expect_payload == 0)
        fail($sformatf("%s: data payload without a header", name));
      else if (expect_payload == 1) begin
        check(item.end_ok, $sformatf("%s: DPPEND missing after payload", name));
        from_dut.deliver(pending_entry, 0, 1, item.payload, !item.crc32_ok);
      end
      expect_payload = 0;
    endfunction
  endclass

endpackage
