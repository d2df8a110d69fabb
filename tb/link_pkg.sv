// Link protocol reference model

`timescale 1ns/1ps

package link_pkg;

  // Framing tokens, aligned
  localparam logic [31:0] TOKEN_HPSTART  = 32'hF75C_5C5C;
  localparam logic [31:0] TOKEN_DPPSTART = 32'hF73C_3C3C;
  localparam logic [31:0] TOKEN_DPPEND   = 32'hF7FE_FEFE;
  localparam logic [31:0] TOKEN_LCSTART  = 32'hF77C_7C7C;

  // Blocks and ordered sets
  localparam logic [3:0]  BLOCK_DATA     = 4'b1100;
  localparam logic [3:0]  BLOCK_CONTROL  = 4'b0011;
  localparam logic [31:0] SKP_WORD       = 32'hCCCC_CCCC;
  localparam logic [7:0]  SKPEND_BYTE    = 8'h33;
  localparam logic [22:0] SCRAMBLER_SEED = 23'h1DBFBC;
  localparam int          SKP_INTERVAL   = 40;

  // Link commands
  localparam logic [2:0] LC_LGOOD = 3'd0;
  localparam logic [2:0] LC_LCRD  = 3'd1;
  localparam logic [2:0] LC_LRTY  = 3'd2;
  localparam logic [2:0] LC_LBAD  = 3'd3;
  localparam logic [2:0] LC_LGO_U = 3'd4;
  localparam logic [2:0] LC_LAU   = 3'd5;
  localparam logic [2:0] LC_LXU   = 3'd6;
  localparam logic [2:0] LC_LUP   = 3'd7;

  // Packet types and buffers
  localparam logic [4:0] TYPE_DPH = 5'b01000;
  localparam logic [4:0] TYPE_TP  = 5'b00100;
  localparam int CLASS0_BUFFERS = 14;
  localparam int CLASS1_BUFFERS = 2;
  localparam int MAX_PAYLOAD    = 1024;
  localparam int RETRY_ENTRIES  = 4;

  // Idle bytes that the partition sends between LRTY and the first replayed header when the
  // retry store answers at the specification's limit; the partition bench measures it
  localparam int RETRY_GAP_LIMIT_BYTES = 16;

  // Error reporting
  int unsigned error_count = 0;
  int unsigned error_limit = 30;

  function automatic void fail(string message);
    if (error_count >= error_limit)
      return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Close a run
  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // CRC-5 over the 11 bits of a link control or command word
  function automatic logic [4:0] crc5(input logic [10:0] bits);
    logic [4:0] c;
    logic feedback;
    c = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = c[0] ^ bits[i];
      c = c >> 1;
      if (feedback)
        c = c ^ 5'h14;
    end
    return c ^ 5'h1F;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] c, input logic [7:0] b);
    logic feedback;
    for (int i = 0; i < 8; i++) begin
      feedback = c[0] ^ b[i];
      c = c >> 1;
      if (feedback)
        c = c ^ 16'hA001;
    end
    return c;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] c, input logic [7:0] b);
    logic feedback;
    for (int i = 0; i < 8; i++) begin
      feedback = c[0] ^ b[i];
      c = c >> 1;
      if (feedback)
        c = c ^ 32'hEDB8_8320;
    end
    return c;
  endfunction

  // Header CRC-16 over DW0 to DW2
  function automatic logic [15:0] header_crc16(input logic [95:0] dwords);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int i = 0; i < 12; i++)
      c = crc16_byte(c, dwords[8*i +: 8]);
    return c ^ 16'hFFFF;
  endfunction

  function automatic logic [15:0] make_lcw(input logic [2:0] seq, input bit delayed);
    logic [10:0] bits;
    bits = {7'd0, delayed, seq};
    return {crc5(bits), bits};
  endfunction

  function automatic bit lcw_ok(input logic [15:0] lcw);
    return lcw[15:11] == crc5(lcw[10:0]);
  endfunction

  function automatic logic [15:0] make_command(input logic [2:0] code, input logic [2:0] argument);
    logic [10:0] bits;
    bits = {code, 5'd0, argument};
    return {crc5(bits), bits};
  endfunction

  function automatic string command_name(input logic [10:0] command);
    case (command[10:8])
      LC_LGOOD: return $sformatf("LGOOD%0d", command[2:0]);
      LC_LCRD:  return $sformatf("LCRD class %0d index %0d", command[2], command[1:0]);
      LC_LRTY:  return "LRTY";
      LC_LBAD:  return "LBAD";
      LC_LGO_U: return $sformatf("LGO_U%0d", command[2:0]);
      LC_LAU:   return "LAU";
      LC_LXU:   return "LXU";
      default:  return "LUP";
    endcase
  endfunction

  // Scramble or descramble one word, bit 0 first
  function automatic logic [31:0] scramble(inout logic [22:0] lfsr, input logic [31:0] data);
    logic [31:0] result;
    logic next_bit;
    for (int i = 0; i < 32; i++) begin
      result[i] = data[i] ^ lfsr[22];
      next_bit = lfsr[22] ^ lfsr[20] ^ lfsr[15] ^ lfsr[7] ^ lfsr[4] ^ lfsr[1];
      lfsr = {lfsr[21:0], next_bit};
    end
    return result;
  endfunction

  // Deterministic mixing for payload contents and identifiers
  function automatic logic [31:0] mix32(input logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Check the CRCs against their published check values
  function automatic void self_test();
    logic [31:0] c32;
    logic [15:0] c16;
    logic [22:0] state_a;
    logic [22:0] state_b;
    logic [31:0] word;
    string digits;
    digits = "123456789";
    c32 = 32'hFFFF_FFFF;
    c16 = 16'hFFFF;
    for (int i = 0; i < 9; i++) begin
      c32 = crc32_byte(c32, digits[i]);
      c16 = crc16_byte(c16, digits[i]);
    end
    check((c32 ^ 32'hFFFF_FFFF) == 32'hCBF4_3926, "reference CRC-32 check value");
    check((c16 ^ 16'hFFFF) == 16'hB4C8, "reference CRC-16 check value");
    state_a = SCRAMBLER_SEED;
    state_b = SCRAMBLER_SEED;
    word = scramble(state_a, 32'h1234_5678);
    check(scramble(state_b, word) == 32'h1234_5678, "reference scrambler round trip");
  endfunction

  // Small deterministic generator, independent of the simulator's own
  class link_random;
    logic [31:0] state;

    function new(input int unsigned seed);
      state = mix32(seed ^ 32'h9E37_79B9);
      if (state == 0)
        state = 32'h1234_5679;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(input int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned range(input int unsigned low, input int unsigned high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // One header packet and its payload, identified by id
  class link_packet;
    int unsigned  id;
    logic [31:0]  dw[3];
    logic [2:0]   seq;
    bit           delayed;
    bit           replayed;
    bit           corrupt_crc16;
    bit           corrupt_lcw;
    bit           corrupt_crc32;
    bit           corrupt_dppend;
    bit           optional;
    bit           delivered;
    realtime      sent_at;

    function new(input int unsigned packet_id, input logic [4:0] kind, input int length);
      logic [31:0] tag;
      id = packet_id;
      tag = mix32(packet_id);
      dw[0] = {16'(length), tag[10:0], kind};
      dw[1] = packet_id;
      dw[2] = mix32(packet_id ^ 32'h5A5A_0F0F);
    endfunction

    function bit is_dph();
      return dw[0][4:0] == TYPE_DPH;
    endfunction

    function int length();
      return is_dph() ? int'(dw[0][31:16]) : 0;
    endfunction

    // Class 1 for a DPH with a payload, also when replayed without it
    function bit credit_class();
      return is_dph() && dw[0][31:16] != 0;
    endfunction

    function bit has_payload();
      return credit_class() && !delayed;
    endfunction

    function logic [7:0] payload_byte(input int index);
      logic [31:0] word;
      word = mix32(id * 32'h0100_0193 + 32'(index >> 2));
      return word[8*(index & 3) +: 8];
    endfunction

    function logic [127:0] entry();
      logic [95:0] dwords;
      dwords = {dw[2], dw[1], dw[0]};
      return {make_lcw(seq, delayed), header_crc16(dwords), dwords};
    endfunction

    function string describe();
      return $sformatf("packet %08h (%s, %0d bytes, seq %0d%s)", id, is_dph() ? "DPH" : "TP",
                       length(), seq, delayed ? ", delayed" : "");
    endfunction
  endclass

  // Bytes toward the wire, with a busy flag per byte for the line-rate count
  class link_byte_queue;
    logic [7:0] bytes[$];
    bit         busy[$];
    longint     busy_bytes;
    longint     idle_bytes;

    function void clear();
      bytes.delete();
      busy.delete();
    endfunction

    function int size();
      return bytes.size();
    endfunction

    function bit holds_packet();
      foreach (busy[i])
        if (busy[i])
          return 1;
      return 0;
    endfunction

    function void push_byte(input logic [7:0] value, input bit is_busy);
      bytes.push_back(value);
      busy.push_back(is_busy);
    endfunction

    function void push_word(input logic [31:0] word);
      for (int i = 0; i < 4; i++)
        push_byte(word[8*i +: 8], 1);
    endfunction

    function void push_idle();
      for (int i = 0; i < 4; i++)
        push_byte(8'h00, 0);
    endfunction

    function void push_header(input link_packet packet);
      logic [127:0] value;
      value = packet.entry();
      if (packet.corrupt_crc16)
        value[96] = ~value[96];
      if (packet.corrupt_lcw)
        value[127] = ~value[127];
      push_word(TOKEN_HPSTART);
      for (int i = 0; i < 16; i++)
        push_byte(value[8*i +: 8], 1);
    endfunction

    function void push_payload(input link_packet packet);
      logic [31:0] c;
      logic [7:0] b;
      c = 32'hFFFF_FFFF;
      push_word(TOKEN_DPPSTART);
      for (int i = 0; i < packet.length(); i++) begin
        b = packet.payload_byte(i);
        c = crc32_byte(c, b);
        push_byte(b, 1);
      end
      c = c ^ 32'hFFFF_FFFF;
      if (packet.corrupt_crc32)
        c[0] = ~c[0];
      push_word(c);
      push_word(packet.corrupt_dppend ? TOKEN_DPPEND ^ 32'h0000_0100 : TOKEN_DPPEND);
    endfunction

    function void push_command(input logic [15:0] command, input bit [1:0] corrupt);
      logic [15:0] first;
      logic [15:0] second;
      first = command;
      second = command;
      if (corrupt[0])
        first[15] = ~first[15];
      if (corrupt[1])
        second[14] = ~second[14];
      push_word(TOKEN_LCSTART);
      push_word({second, first});
    endfunction

    // Take the next link word; idle fills in whole groups of four bytes
    function logic [31:0] pop_word();
      logic [31:0] word;
      if (bytes.size() < 4)
        push_idle();
      for (int i = 0; i < 4; i++) begin
        word[8*i +: 8] = bytes.pop_front();
        if (busy.pop_front())
          busy_bytes++;
        else
          idle_bytes++;
      end
      return word;
    endfunction
  endclass

  typedef enum {EVENT_HEADER, EVENT_PAYLOAD, EVENT_COMMAND, EVENT_FRAMING} link_event_kind;

  // One item found in a received byte stream
  class link_event;
    link_event_kind kind;
    logic [127:0]   entry;
    bit             crc16_ok;
    bit             lcw_ok;
    logic [7:0]     payload[$];
    bit             crc32_ok;
    bit             end_ok;
    logic [15:0]    copy[2];
    bit             copy_ok[2];
    string          text;
    longint         idle_mark;

    function logic [10:0] command();
      return copy_ok[0] ? copy[0][10:0] : copy[1][10:0];
    endfunction

    function bit command_ok();
      return copy_ok[0] || copy_ok[1];
    endfunction
  endclass

  typedef enum {PARSE_IDLE, PARSE_HEADER, PARSE_WANT_DPP, PARSE_PAYLOAD, PARSE_END, PARSE_COMMAND}
    parse_state;

  // Receive framer of the model: tokens at any byte offset, packets, link commands
  class link_parser;
    parse_state state;
    logic [7:0] window[$];
    logic [7:0] collected[$];
    int         payload_length;
    link_event  events[$];
    longint     busy_bytes;
    longint     idle_bytes;

    function new();
      reset();
    endfunction

    function void reset();
      state = PARSE_IDLE;
      window.delete();
      collected.delete();
    endfunction

    function void push_word(input logic [31:0] word);
      for (int i = 0; i < 4; i++)
        push_byte(word[8*i +: 8]);
    endfunction

    function void framing_error(input string text);
      link_event item;
      item = new();
      item.idle_mark = idle_bytes;
      item.kind = EVENT_FRAMING;
      item.text = text;
      events.push_back(item);
    endfunction

    function logic [31:0] window_word();
      return {window[3], window[2], window[1], window[0]};
    endfunction

    function void push_byte(input logic [7:0] value);
      link_event item;
      logic [31:0] c;
      if (state == PARSE_IDLE) begin
        window.push_back(value);
        if (window.size() < 4)
          return;
        case (window_word())
          TOKEN_HPSTART: state = PARSE_HEADER;
          TOKEN_LCSTART: state = PARSE_COMMAND;
          default: state = PARSE_IDLE;
        endcase
        if (state != PARSE_IDLE) begin
          busy_bytes += 4;
          window.delete();
          collected.delete();
        end else begin
          if (window[0] == 8'h00)
            idle_bytes++;
          else begin
            busy_bytes++;
            framing_error($sformatf("byte %02h outside a packet", window[0]));
          end
          void'(window.pop_front());
        end
        return;
      end

      busy_bytes++;
      collected.push_back(value);
      case (state)
        PARSE_HEADER: begin
          if (collected.size() == 16) begin
            item = new();
            item.idle_mark = idle_bytes;
            item.kind = EVENT_HEADER;
            for (int i = 0; i < 16; i++)
              item.entry[8*i +: 8] = collected[i];
            item.crc16_ok = header_crc16(item.entry[95:0]) == item.entry[111:96];
            item.lcw_ok = lcw_ok(item.entry[127:112]);
            events.push_back(item);
            collected.delete();
            payload_length = int'(item.entry[31:16]);
            if (item.entry[4:0] == TYPE_DPH && payload_length != 0 && !item.entry[115]) begin
              if (payload_length > MAX_PAYLOAD)
                payload_length = MAX_PAYLOAD;
              state = PARSE_WANT_DPP;
            end else
              state = PARSE_IDLE;
          end
        end
        PARSE_WANT_DPP: begin
          if (collected.size() == 4) begin
            if ({collected[3], collected[2], collected[1], collected[0]} == TOKEN_DPPSTART) begin
              state = PARSE_PAYLOAD;
            end else begin
              framing_error("no DPPSTART after a data packet header");
              state = PARSE_IDLE;
            end
            collected.delete();
          end
        end
        PARSE_PAYLOAD: begin
          if (collected.size() == payload_length + 4)
            state = PARSE_END;
        end
        PARSE_END: begin
          if (collected.size() == payload_length + 8) begin
            item = new();
            item.idle_mark = idle_bytes;
            item.kind = EVENT_PAYLOAD;
            c = 32'hFFFF_FFFF;
            for (int i = 0; i < payload_length; i++) begin
              item.payload.push_back(collected[i]);
              c = crc32_byte(c, collected[i]);
            end
            c = c ^ 32'hFFFF_FFFF;
            item.crc32_ok = c == {collected[payload_length + 3], collected[payload_length + 2],
                                  collected[payload_length + 1], collected[payload_length]};
            item.end_ok = TOKEN_DPPEND == {collected[payload_length + 7], collected[payload_length + 6],
                                           collected[payload_length + 5], collected[payload_length + 4]};
            events.push_back(item);
            collected.delete();
            state = PARSE_IDLE;
          end
        end
        PARSE_COMMAND: begin
          if (collected.size() == 4) begin
            item = new();
            item.idle_mark = idle_bytes;
            item.kind = EVENT_COMMAND;
            item.copy[0] = {collected[1], collected[0]};
            item.copy[1] = {collected[3], collected[2]};
            item.copy_ok[0] = item.copy[0][15:11] == crc5(item.copy[0][10:0]);
            item.copy_ok[1] = item.copy[1][15:11] == crc5(item.copy[1][10:0]);
            events.push_back(item);
            collected.delete();
            state = PARSE_IDLE;
          end
        end
        default: state = PARSE_IDLE;
      endcase
    endfunction

    function bit between_packets();
      return state == PARSE_IDLE;
    endfunction
  endclass

  // One received lane of the transmitter under test: block lock, descrambler, SKP
  class lane_receiver;
    string      name;
    bit         locked;
    int         position;
    int         bad_headers;
    logic [3:0] history_header[$];
    logic [31:0] history_data[$];
    logic [3:0] block_header;
    logic [31:0] block_data[4];
    logic [22:0] lfsr;
    bit         lfsr_known;
    int         data_blocks;
    bit         skp_seen;
    // decoded output, one entry a block: kind and words
    bit         out_skp[$];
    bit         out_data[$];
    logic [31:0] out_words[$];
    int         low_run;
    int         valid_run;
    int         valid_before_low;
    bit         pattern_armed;

    function new(input string lane_name);
      name = lane_name;
      restart();
    endfunction

    function void restart();
      locked = 0;
      position = 0;
      bad_headers = 0;
      history_header.delete();
      history_data.delete();
      lfsr = SCRAMBLER_SEED;
      lfsr_known = 1;
      data_blocks = 0;
      skp_seen = 0;
      pattern_armed = 0;
      valid_run = 0;
    endfunction

    // One cycle of the transmit clock
    function void cycle(input logic valid, input logic [3:0] header, input logic [31:0] data);
      if (!valid) begin
        low_run++;
        // Two low cycles in a row only come from a transmitter in reset
        if (low_run == 2)
          restart();
        if (low_run == 1)
          valid_before_low = valid_run;
        valid_run = 0;
        return;
      end
      if (low_run == 1) begin
        if (pattern_armed && valid_before_low != 32)
          fail($sformatf("%s: valid low after %0d valid cycles, expected 32", name, valid_before_low));
        pattern_armed = 1;
      end
      low_run = 0;
      valid_run++;
      if (valid_run == 33)
        fail($sformatf("%s: more than 32 valid cycles without a low one", name));
      if (locked)
        take_word(header, data);
      else
        hunt(header, data);
    endfunction

    // Lock on four good block headers in a row, then replay the held words
    function void hunt(input logic [3:0] header, input logic [31:0] data);
      bit good;
      history_header.push_back(header);
      history_data.push_back(data);
      if (history_header.size() > 16) begin
        void'(history_header.pop_front());
        void'(history_data.pop_front());
      end
      if (history_header.size() < 16)
        return;
      good = 1;
      for (int i = 0; i < 16; i++) begin
        if (i % 4 == 0)
          good &= history_header[i] == BLOCK_DATA || history_header[i] == BLOCK_CONTROL;
        else
          good &= history_header[i] == 4'b0000;
      end
      if (!good)
        return;
      locked = 1;
      position = 0;
      bad_headers = 0;
      for (int i = 0; i < 16; i++)
        take_word(history_header[i], history_data[i]);
      history_header.delete();
      history_data.delete();
    endfunction

    function void take_word(input logic [3:0] header, input logic [31:0] data);
      if (position == 0) begin
        if (header != BLOCK_DATA && header != BLOCK_CONTROL) begin
          fail($sformatf("%s: bad block header %b", name, header));
          bad_headers++;
          if (bad_headers == 4) begin
            locked = 0;
            return;
          end
        end else
          bad_headers = 0;
        block_header = header;
      end else if (header != 4'b0000)
        fail($sformatf("%s: block header %b on word %0d of a block", name, header, position));
      block_data[position] = data;
      position++;
      if (position == 4) begin
        position = 0;
        end_block();
      end
    endfunction

    function void end_block();
      logic [22:0] state;
      if (block_header == BLOCK_DATA) begin
        out_skp.push_back(0);
        out_data.push_back(1);
        for (int i = 0; i < 4; i++)
          out_words.push_back(scramble(lfsr, block_data[i]));
        data_blocks++;
        return;
      end
      if (block_data[0][7:0] != 8'hCC) begin
        out_skp.push_back(0);
        out_data.push_back(0);
        return;
      end
      out_skp.push_back(1);
      out_data.push_back(0);
      for (int i = 0; i < 3; i++)
        check(block_data[i] == SKP_WORD, $sformatf("%s: SKP ordered set word %0d is %08h", name, i, block_data[i]));
      check(block_data[3][7:0] == SKPEND_BYTE && !block_data[3][31],
            $sformatf("%s: SKPEND word is %08h", name, block_data[3]));
      state = block_data[3][30:8];
      if (lfsr_known && state != lfsr)
        fail($sformatf("%s: SKPEND carries %06h, the scrambler is at %06h", name, state, lfsr));
      lfsr = state;
      lfsr_known = 1;
      if (skp_seen && data_blocks != SKP_INTERVAL)
        fail($sformatf("%s: %0d data blocks between SKP ordered sets", name, data_blocks));
      skp_seen = 1;
      data_blocks = 0;
    endfunction
  endclass

endpackage
