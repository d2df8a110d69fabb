// Top checkers inside the design

`timescale 1ns/1ps

// Counts of the partition's checkers, which the partition bench declares
// itself; the top bench has none, so they are declared here for it
package port_probe_pkg;
  int bound = 0;
  int skp_adds = 0;
  int skp_drops = 0;
  int skp_decisions = 0;
  int lane0_fill = 0;
  int lane0_skipped = 0;
  int deskew_give_ups = 0;
  int deskew_aligns = 0;
  int deskew_lost_ends = 0;
  int deskew_offset = 0;
  int restarts[2] = '{0, 0};
endpackage

// Counts shared by the top's checkers
package top_probe_pkg;
  int bound = 0;
  int engine_stopped_cycles = 0;
  int contended_grants = 0;
  int alive_inactive_cycles = 0;
  int longest_write_wait = 0;
  int longest_read_wait = 0;
  int withdrawn_writes = 0;
endpackage

// Engine clock against the port's clock stop, bound into each engine
module engine_clock_check (
  input logic clock,
  input logic engine_clock,
  input logic engine_reset,
  input logic scan_enable,
  input logic wake_clock_on,
  input logic wake_engine_quiet,
  input logic wake_request,
  input logic tx_beat_present
);
  import link_pkg::*;

  bit stopped = 0;
  bit was_stopped = 0;

  initial top_probe_pkg::bound++;

  // Sample in the low phase, where the gate takes its enable
  always @(negedge clock) begin
    was_stopped = stopped;
    stopped = engine_reset === 1'b0 && scan_enable === 1'b0 && wake_clock_on === 1'b0
              && wake_engine_quiet === 1'b1 && wake_request === 1'b0 && tx_beat_present === 1'b0;
    if (stopped && was_stopped)
      top_probe_pkg::engine_stopped_cycles++;
  end

  // Check that a quiet engine of a stopped port gets no edge unless the fabric offers a beat
  always @(posedge engine_clock)
    check(!(stopped && was_stopped),
          $sformatf("%m: engine clock ran while the port's clock was stopped and the engine quiet"));
endmodule

// Grant order against round robin, bound into each arbiter
module round_robin_check #(
  parameter int WIDTH = 8
) (
  input logic             clock,
  input logic             reset,
  input logic             advance,
  input logic [WIDTH-1:0] request,
  input logic [WIDTH-1:0] grant
);
  import link_pkg::*;

  int last = WIDTH - 1;

  initial top_probe_pkg::bound++;

  always @(posedge clock) begin
    int winner;
    logic [WIDTH-1:0] expected;
    if (reset !== 1'b0) begin
      last = WIDTH - 1;
    end else if (request !== '0) begin
      // Find the first requester after the last grant, wrapping
      winner = -1;
      for (int step = 1; step <= WIDTH && winner < 0; step++)
        if (request[(last + step) % WIDTH] === 1'b1)
          winner = (last + step) % WIDTH;
      expected = winner < 0 ? '0 : WIDTH'(1) << winner;
      check(grant === expected,
            $sformatf("%m: grant %b for requests %b, round robin after %0d gives %b", grant, request, last, expected));
      if ($countones(request) > 1)
        top_probe_pkg::contended_grants++;
      if (advance === 1'b1 && winner >= 0)
        last = winner;
    end
  end
endmodule

// Keep-alive timer, bound into each link tracker. It counts core cycles of an
// active link since the last clear or packet, and holds at its limit.
module alive_timer_check (
  input logic        clock,
  input logic        clear,
  input logic        link_active,
  input logic        tx_packet_start,
  input logic [13:0] alive_timer
);
  import link_pkg::*;

  localparam int ALIVE_CYCLES = 10000;

  int expected = -1;

  initial top_probe_pkg::bound++;

  always @(posedge clock) begin
    if (expected >= 0)
      check(alive_timer === 14'(expected),
            $sformatf("%m: keep-alive timer at %0d, expected %0d (link active %b)", alive_timer, expected, link_active));
    if (clear === 1'b1 || tx_packet_start === 1'b1) begin
      expected = 0;
    end else if (expected >= 0 && link_active === 1'b1) begin
      if (expected < ALIVE_CYCLES)
        expected++;
    end else if (expected >= 0 && link_active === 1'b0) begin
      top_probe_pkg::alive_inactive_cycles++;
    end
  end
endmodule

// Wait of each engine's urgent pool requests, bound into the top. A pending
// receive line write and an urgent transmit line read each wait at most seven
// other urgent grants at their pair, plus the beat writes there. The engine
// registers its request a cycle after the line is pending and is granted in
// the ninth cycle at most, so at most nine cycles without a beat write at the
// pair may pass from the first pending cycle to the grant, that one included.
// A line write once requested keeps its request at its pair until granted.
module pool_wait_check (
  input logic        clock,
  input logic        reset,
  input logic [3:0]  beat_write,
  input logic [31:0] request_pair,
  input logic [31:0] request_write,
  input logic [31:0] grant,
  input logic [7:0]  write_pending,
  input logic [47:0] write_line,
  input logic [7:0]  write_grant,
  input logic [7:0]  read_want,
  input logic [7:0]  read_urgent,
  input logic [47:0] read_line,
  input logic [7:0]  read_grant
);
  import link_pkg::*;

  // Seven other urgent grants, the request's own and the request register.
  // A read whose own engine's write takes its pair first waits that twice.
  localparam int WAIT_LIMIT = 9;
  localparam int SHARED_WAIT_LIMIT = 2 * WAIT_LIMIT;

  int write_wait[8];
  int read_wait[8];
  bit read_shared[8];
  logic [3:0] asked_pair[8];

  initial top_probe_pkg::bound++;

  // Count waiting cycles free of beat writes at the line's pair
  always @(posedge clock) begin
    for (int engine = 0; engine < 8; engine++) begin
      int pair;
      if (reset !== 1'b0) begin
        write_wait[engine] = 0;
        read_wait[engine] = 0;
        read_shared[engine] = 0;
        asked_pair[engine] = '0;
        continue;
      end

      // Check that a requested line write is asked for again until granted
      if (asked_pair[engine] != '0 && request_write[engine*4 +: 4] !== asked_pair[engine]) begin
        top_probe_pkg::withdrawn_writes++;
        check(0, $sformatf("%m: engine %0d withdrew its receive line write at pair mask %b before the grant (now write at %b, any request at %b)",
                           engine, asked_pair[engine], request_write[engine*4 +: 4], request_pair[engine*4 +: 4]));
      end
      asked_pair[engine] = (grant[engine*4 +: 4] & request_write[engine*4 +: 4]) == '0 ? request_write[engine*4 +: 4] : '0;

      pair = (int'(write_line[engine*6 +: 2]) + engine) % 4;
      if (write_pending[engine] === 1'b1 && beat_write[pair] !== 1'b1)
        write_wait[engine]++;
      if (write_wait[engine] > top_probe_pkg::longest_write_wait)
        top_probe_pkg::longest_write_wait = write_wait[engine];
      check(write_wait[engine] <= WAIT_LIMIT,
            $sformatf("%m: engine %0d receive line write to pair %0d pending %0d cycles without a beat write there, at most %0d",
                      engine, pair, write_wait[engine], WAIT_LIMIT));
      if (write_pending[engine] !== 1'b1 || write_grant[engine] === 1'b1)
        write_wait[engine] = 0;

      pair = (int'(read_line[engine*6 +: 2]) + engine) % 4;
      if (read_want[engine] === 1'b1 && read_urgent[engine] === 1'b1 && beat_write[pair] !== 1'b1)
        read_wait[engine]++;
      if (read_wait[engine] > 0 && grant[engine*4 + pair] === 1'b1 && request_write[engine*4 + pair] === 1'b1)
        read_shared[engine] = 1;
      if (read_wait[engine] > top_probe_pkg::longest_read_wait)
        top_probe_pkg::longest_read_wait = read_wait[engine];
      check(read_wait[engine] <= (read_shared[engine] ? SHARED_WAIT_LIMIT : WAIT_LIMIT),
            $sformatf("%m: engine %0d urgent transmit line read at pair %0d waiting %0d cycles without a beat write there, at most %0d",
                      engine, pair, read_wait[engine], read_shared[engine] ? SHARED_WAIT_LIMIT : WAIT_LIMIT));
      if (read_want[engine] !== 1'b1 || read_urgent[engine] !== 1'b1 || read_grant[engine] === 1'b1) begin
        read_wait[engine] = 0;
        read_shared[engine] = 0;
      end
    end
  end
endmodule

// Number of checkers, at the start so that a run without them shows
module top_probe_report;
  initial begin
    #1;
    $display("%0d checkers bound inside the top, %0d of them from the partition",
             top_probe_pkg::bound + port_probe_pkg::bound, port_probe_pkg::bound);
  end

  final
    $display("top checkers: %0d cycles with an engine stopped, %0d contended grants, %0d inactive keep-alive cycles, longest urgent waits %0d cycles for a receive write and %0d for a transmit read; partition checkers: %0d SKP decisions, reads started %0d and %0d times",
             top_probe_pkg::engine_stopped_cycles, top_probe_pkg::contended_grants,
             top_probe_pkg::alive_inactive_cycles, top_probe_pkg::longest_write_wait,
             top_probe_pkg::longest_read_wait, port_probe_pkg::skp_decisions,
             port_probe_pkg::restarts[0], port_probe_pkg::restarts[1]);
endmodule

// Bindings by module name
bind link_top_tb top_probe_report u_top_probe_report ();

bind port_engine engine_clock_check u_engine_clock_check (
  .clock             (clock),
  .engine_clock      (engine_clock),
  .engine_reset      (engine_reset),
  .scan_enable       (scan_enable),
  .wake_clock_on     (wake_clock_on),
  .wake_engine_quiet (wake_engine_quiet),
  .wake_request      (wake_request),
  .tx_beat_present   (tx_beat_present)
);

bind round_robin_arbiter round_robin_check #(.WIDTH(WIDTH)) u_round_robin_check (
  .clock   (clock),
  .reset   (reset),
  .advance (advance),
  .request (request),
  .grant   (grant)
);

bind link_tracker alive_timer_check u_alive_timer_check (
  .clock           (clock),
  .clear           (clear),
  .link_active     (link_active),
  .tx_packet_start (tx_packet_start),
  .alive_timer     (alive_timer)
);

bind link_top pool_wait_check u_pool_wait_check (
  .clock         (core_clock),
  .reset         (core_reset),
  .beat_write    (fabric_pool_request & fabric_pool_write),
  .request_pair  (pool_request_pair),
  .request_write (pool_request_write),
  .grant         (pool_grant),
  .write_pending ({u_engine7.u_receive.write_want, u_engine6.u_receive.write_want, u_engine5.u_receive.write_want, u_engine4.u_receive.write_want, u_engine3.u_receive.write_want, u_engine2.u_receive.write_want, u_engine1.u_receive.write_want, u_engine0.u_receive.write_want}),
  .write_line    ({u_engine7.u_receive.write_line, u_engine6.u_receive.write_line, u_engine5.u_receive.write_line, u_engine4.u_receive.write_line, u_engine3.u_receive.write_line, u_engine2.u_receive.write_line, u_engine1.u_receive.write_line, u_engine0.u_receive.write_line}),
  .write_grant   ({u_engine7.u_receive.write_grant, u_engine6.u_receive.write_grant, u_engine5.u_receive.write_grant, u_engine4.u_receive.write_grant, u_engine3.u_receive.write_grant, u_engine2.u_receive.write_grant, u_engine1.u_receive.write_grant, u_engine0.u_receive.write_grant}),
  .read_want     ({u_engine7.u_transmit.read_want, u_engine6.u_transmit.read_want, u_engine5.u_transmit.read_want, u_engine4.u_transmit.read_want, u_engine3.u_transmit.read_want, u_engine2.u_transmit.read_want, u_engine1.u_transmit.read_want, u_engine0.u_transmit.read_want}),
  .read_urgent   ({u_engine7.u_transmit.read_urgent, u_engine6.u_transmit.read_urgent, u_engine5.u_transmit.read_urgent, u_engine4.u_transmit.read_urgent, u_engine3.u_transmit.read_urgent, u_engine2.u_transmit.read_urgent, u_engine1.u_transmit.read_urgent, u_engine0.u_transmit.read_urgent}),
  .read_line     ({u_engine7.u_transmit.read_line, u_engine6.u_transmit.read_line, u_engine5.u_transmit.read_line, u_engine4.u_transmit.read_line, u_engine3.u_transmit.read_line, u_engine2.u_transmit.read_line, u_engine1.u_transmit.read_line, u_engine0.u_transmit.read_line}),
  .read_grant    ({u_engine7.u_transmit.read_grant, u_engine6.u_transmit.read_grant, u_engine5.u_transmit.read_grant, u_engine4.u_transmit.read_grant, u_engine3.u_transmit.read_grant, u_engine2.u_transmit.read_grant, u_engine1.u_transmit.read_grant, u_engine0.u_transmit.read_grant})
);
