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

// Number of checkers, at the start so that a run without them shows
module top_probe_report;
  initial begin
    #1;
    $display("%0d checkers bound inside the top, %0d of them from the partition",
             top_probe_pkg::bound + port_probe_pkg::bound, port_probe_pkg::bound);
  end

  final
    $display("top checkers: %0d cycles with an engine stopped, %0d contended grants, %0d inactive keep-alive cycles; partition checkers: %0d SKP decisions, reads started %0d and %0d times",
             top_probe_pkg::engine_stopped_cycles, top_probe_pkg::contended_grants,
             top_probe_pkg::alive_inactive_cycles, port_probe_pkg::skp_decisions,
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
