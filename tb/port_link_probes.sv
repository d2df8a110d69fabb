// Port partition checkers inside the design

`timescale 1ns/1ps

// SKP decisions against the lowest and highest fill of each window, bound into the SKP control
module skp_decision_check #(
  parameter int ELASTIC_DEPTH = 16
) (
  input logic       clock,
  input logic       reset,
  input logic [4:0] lane0_fill,
  input logic [4:0] lane1_fill,
  input logic       ordered_set_end,
  input logic       skp_add,
  input logic       skp_drop,
  input logic       window_ready,
  input logic [4:0] window_trough,
  input logic [4:0] window_peak,
  input logic [5:0] slot_count,
  input logic       read_enable,
  input logic       bonded,
  input logic [4:0] restart_skip
);
  import link_pkg::*;

  localparam int DROP_TROUGH = 1;
  localparam int ADD_PEAK = 1;
  localparam int IDLE_SLOT = 32;
  localparam int SKIP_REACH = ELASTIC_DEPTH - 3;
  localparam int NO_SKIP = 31;

  int trough = 0;
  int peak = 0;
  bit window_started = 0;
  bit after_command = 0;
  bit want_add = 0;
  bit want_drop = 0;
  bit want_restart = 0;
  int want_skip = -1;

  initial port_probe_pkg::bound++;

  always @(posedge clock) begin
    int lane_trough;
    int lane_peak;
    lane_trough = lane0_fill < lane1_fill ? int'(lane0_fill) : int'(lane1_fill);
    lane_peak = lane0_fill > lane1_fill ? int'(lane0_fill) : int'(lane1_fill);
    port_probe_pkg::lane0_fill = int'(lane0_fill);
    if (reset !== 1'b0) begin
      trough = 0;
      peak = 0;
      window_started = 0;
      after_command = 0;
      want_add = 0;
      want_drop = 0;
      want_restart = 0;
      want_skip = -1;
    end else begin
      // Check that the fills since reset are not taken for a whole window
      if (!window_started && window_ready === 1'b1)
        fail("SKP control: a window counts as whole before the first ordered set");

      // Check the window's trough and peak, which go on across a restart
      if (window_started && (window_ready !== 1'b1 || window_trough !== trough[4:0] || window_peak !== peak[4:0]))
        fail($sformatf("SKP control: window ready %b, fill %0d to %0d, expected fill %0d to %0d", window_ready,
                       window_trough, window_peak, trough, peak));

      // Compare the command with the decision of the last ordered set
      if (skp_add !== (want_add | want_restart) || skp_drop !== (want_drop | want_restart))
        fail($sformatf("SKP control: add %b drop %b, expected add %b drop %b (fill %0d to %0d)",
                       skp_add, skp_drop, want_add | want_restart, want_drop | want_restart, trough, peak));
      if (skp_add === 1'b1 && skp_drop !== 1'b1)
        port_probe_pkg::skp_adds++;
      if (skp_drop === 1'b1 && skp_add !== 1'b1)
        port_probe_pkg::skp_drops++;
      want_add = 0;
      want_drop = 0;

      // Decide at every ordered set that closes a whole window, except the one after a command
      if (ordered_set_end === 1'b1) begin
        if (window_started && !after_command) begin
          port_probe_pkg::skp_decisions++;
          want_drop = trough >= DROP_TROUGH;
          want_add = trough == 0 && peak <= ADD_PEAK;
        end
        after_command = want_add | want_drop;
        window_started = 1;
        trough = lane_trough;
        peak = lane_peak;
      end else begin
        if (lane_trough < trough)
          trough = lane_trough;
        if (lane_peak > peak)
          peak = lane_peak;
      end

      // Restart both lanes, once, on a fill out of range. The window goes on across the restart,
      // so the next ordered set decides on the fills on both sides of it.
      want_restart = (lane0_fill > ELASTIC_DEPTH || lane1_fill > ELASTIC_DEPTH) && !(skp_add === 1'b1 && skp_drop === 1'b1);

      // Check the skip offered for a restart: the emptier lane's fill while bonded lanes are within reach
      if (want_skip >= 0)
        check(restart_skip === want_skip[4:0],
              $sformatf("SKP control: restart skip %0d, expected %0d", restart_skip, want_skip));
      want_skip = bonded === 1'b1 && lane_peak - lane_trough <= SKIP_REACH ? lane_trough : NO_SKIP;

      // Check the read slots: 32 in 33, and the idle slot while both lanes hold 2 to ELASTIC_DEPTH words
      if (slot_count != IDLE_SLOT)
        check(read_enable === 1'b1, $sformatf("SKP control: no read in slot %0d", slot_count));
      else
        check(read_enable === (lane_trough >= 2 && lane_peak <= ELASTIC_DEPTH),
              $sformatf("SKP control: read enable %b in the idle slot at fills %0d and %0d", read_enable, lane0_fill,
                        lane1_fill));

      // Take each catch-up slot off lane 0's skipped slots, since a read in it is beyond the 32-in-33 pace
      if (slot_count == IDLE_SLOT && read_enable === 1'b1)
        port_probe_pkg::lane0_skipped--;
    end
  end
endmodule

// Start level of an elastic buffer's reads, bound into each buffer
module elastic_start_check #(
  parameter int ELASTIC_DEPTH = 16
) (
  input logic       read_clock,
  input logic       read_reset,
  input logic       read_enable,
  input logic       read_hold,
  input logic       running,
  input logic       do_read,
  input logic [4:0] fill,
  input logic       skp_add,
  input logic       skp_drop,
  input logic [4:0] restart_skip,
  input logic [5:0] read_position,
  input logic [5:0] write_position,
  input logic [5:0] read_fill
);
  import link_pkg::*;

  localparam int START_LEVEL = 1;
  localparam int LENGTH = 2 * ELASTIC_DEPTH;

  int    lane;
  bit    stopped = 1;
  bit    stop_due = 0;
  bit    skipped_unread = 0;
  int    restart_to = -1;
  bit    restart_keeps = 0;
  string path;

  // Tell the lanes apart by the buffer's instance name
  initial begin
    path = $sformatf("%m");
    lane = 0;
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 7) == "elastic1")
        lane = 1;
    port_probe_pkg::bound++;
  end

  always @(posedge read_clock) begin
    // Check that a fill out of range in a read slot without hold stops the reads
    if (read_reset === 1'b0 && stop_due)
      check(running !== 1'b1, $sformatf("%s: reads go on after a fill out of range", path));
    stop_due = read_reset === 1'b0 && running === 1'b1 && read_enable === 1'b1 && read_hold === 1'b0 &&
               fill > ELASTIC_DEPTH;

    if (read_reset !== 1'b0) begin
      stopped = 1;
    end else if (fill > ELASTIC_DEPTH) begin
      stopped = 1;
    end else if (stopped && do_read === 1'b1) begin
      check(fill >= START_LEVEL, $sformatf("%s: reads started at fill %0d, the start level is %0d", path, fill, START_LEVEL));
      port_probe_pkg::restarts[lane]++;
      stopped = 0;
    end

    // Check where a restart took the read pointer
    if (read_reset === 1'b0 && restart_to >= 0) begin
      check(read_position == restart_to,
            $sformatf("%s: restart took the read pointer to %0d, expected %0d (%s)", path, read_position, restart_to,
                      restart_keeps ? "skip" : "one below the write pointer"));
      check(running === restart_keeps, $sformatf("%s: running %b after a restart that %s the lanes paired", path,
                                                 running, restart_keeps ? "keeps" : "does not keep"));
    end
    restart_to = -1;

    // Skip the emptier lane's fill while the SKP control offers a skip, else go one word below the write
    // pointer seen. A second restart before a read also goes to the write pointer.
    if (read_reset !== 1'b0) begin
      skipped_unread = 0;
    end else if (skp_add === 1'b1 && skp_drop === 1'b1) begin
      restart_keeps = !skipped_unread && restart_skip <= ELASTIC_DEPTH;
      if (restart_keeps)
        restart_to = (int'(read_position) + (int'(restart_skip) < int'(read_fill) ? int'(restart_skip) : int'(read_fill)))
                     % LENGTH;
      else
        restart_to = (int'(write_position) + LENGTH - START_LEVEL) % LENGTH;
      skipped_unread = restart_keeps;
    end else if (do_read === 1'b1) begin
      skipped_unread = 0;
    end

    // Count the read slots that lane 0 leaves unused, since each keeps a word in the buffer
    if (lane == 0 && read_reset === 1'b0 && read_enable === 1'b1 && do_read !== 1'b1)
      port_probe_pkg::lane0_skipped++;
  end
endmodule

// Deskew hold lengths, word pairing and lost SKPENDs, bound into the deskew
module deskew_check #(
  parameter int ELASTIC_DEPTH = 16
) (
  input logic       clock,
  input logic       reset,
  input logic       lane0_valid,
  input logic [1:0] lane0_kind,
  input logic       lane0_hold,
  input logic       lane1_valid,
  input logic [1:0] lane1_kind,
  input logic       lane1_hold,
  input logic       ordered_set_end,
  input logic       bond_valid
);
  import link_pkg::*;

  localparam int WAIT_LIMIT = ELASTIC_DEPTH - 4;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;
  localparam logic [1:0] KIND_SKP = 2'd2;
  localparam logic [1:0] KIND_SKP_END = 2'd3;

  bit aligned = 0;
  int index[2] = '{0, 0};
  int held[2] = '{0, 0};
  bit in_set[2] = '{0, 0};
  int offset = 0;
  bit lost_pending = 0;
  int lost_offset = 0;

  initial port_probe_pkg::bound++;

  always @(posedge clock) begin
    bit hold[2];
    bit valid[2];
    bit word[2];
    bit set_end[2];
    bit set_closed[2];
    int lost_lane;
    hold = '{lane0_hold === 1'b1, lane1_hold === 1'b1};
    valid = '{lane0_valid === 1'b1, lane1_valid === 1'b1};
    word = '{valid[0] && lane0_kind === KIND_DATA, valid[1] && lane1_kind === KIND_DATA};
    set_end = '{valid[0] && lane0_kind === KIND_SKP_END, valid[1] && lane1_kind === KIND_SKP_END};
    set_closed = '{valid[0] && in_set[0] && lane0_kind === KIND_CONTROL,
                   valid[1] && in_set[1] && lane1_kind === KIND_CONTROL};
    if (reset !== 1'b0) begin
      aligned = 0;
      index = '{0, 0};
      held = '{0, 0};
      in_set = '{0, 0};
      offset = 0;
      lost_pending = 0;
    end else begin
      // Pair only the words of one slot, counted from the last ordered set that both lanes reached
      if (bond_valid === 1'b1)
        check(aligned && index[0] == index[1],
              $sformatf("deskew: lane 0 word %0d bonded with lane 1 word %0d (lanes aligned %b)", index[0], index[1], aligned));
      for (int i = 0; i < 2; i++)
        if (word[i])
          index[i]++;

      // Bonded lanes end a set that lost its SKPEND on one lane in that slot, without a hold
      lost_lane = -1;
      for (int i = 0; i < 2; i++)
        if (aligned && set_closed[i] && set_end[1 - i])
          lost_lane = i;
      if (lost_lane >= 0) begin
        check(ordered_set_end === 1'b1 && !hold[0] && !hold[1],
              $sformatf("deskew: bonded lanes met a SKPEND lost on lane %0d, ordered_set_end %b, holds %b%b", lost_lane,
                        ordered_set_end, hold[1], hold[0]));
        port_probe_pkg::deskew_lost_ends++;
        lost_pending = 1;
        lost_offset = offset;
      end else if (ordered_set_end === 1'b1 && lost_pending) begin
        check(offset == lost_offset,
              $sformatf("deskew: lane 1 %0d words ahead of lane 0 at the set after a lost SKPEND, %0d at it", offset,
                        lost_offset));
        lost_pending = 0;
      end
      if (ordered_set_end === 1'b1) begin
        aligned = 1;
        index = '{0, 0};
        port_probe_pkg::deskew_aligns++;
      end else if (word[0] != word[1])
        aligned = 0;

      // Words read on lane 1 less those on lane 0, which only a hold or a restart moves
      offset += int'(valid[1]) - int'(valid[0]);
      port_probe_pkg::deskew_offset = offset;
      for (int i = 0; i < 2; i++)
        if (valid[i])
          in_set[i] = (i == 0 ? lane0_kind : lane1_kind) === KIND_SKP;

      // A lane held past the limit is let go without the other lane's SKPEND
      for (int i = 0; i < 2; i++) begin
        if (hold[i]) begin
          held[i]++;
          check(held[i] <= WAIT_LIMIT, $sformatf("deskew: lane %0d held %0d cycles", i, held[i]));
        end else if (held[i] > 0) begin
          if (ordered_set_end !== 1'b1) begin
            check(held[i] == WAIT_LIMIT,
                  $sformatf("deskew: lane %0d let go after %0d cycles, the limit is %0d", i, held[i], WAIT_LIMIT));
            aligned = 0;
            port_probe_pkg::deskew_give_ups++;
          end
          held[i] = 0;
        end
      end
    end
  end
endmodule

// Selects that must stay known after reset, bound into the tracker. In a
// four-state run the engine may offer unknown data while its valid is low.
module known_select_check (
  input logic clock,
  input logic reset,
  input logic header_waiting_class,
  input logic credit_gained
);
  import link_pkg::*;

  bit reported = 0;

  initial port_probe_pkg::bound++;

  always @(posedge clock)
    if (reset === 1'b0 && !reported && $isunknown({header_waiting_class, credit_gained})) begin
      reported = 1;
      fail($sformatf("tracker: header_waiting_class %b and credit_gained %b after reset, unknown", header_waiting_class,
                     credit_gained));
    end
endmodule

// Checkers inside the partition. The binds name modules rather than instances, so a design whose
// hierarchy was flattened still builds, with these checks left out.
bind skp_control skp_decision_check #(.ELASTIC_DEPTH(ELASTIC_DEPTH)) u_skp_check (
  .clock           (clock),
  .reset           (reset),
  .lane0_fill      (lane0_fill),
  .lane1_fill      (lane1_fill),
  .ordered_set_end (ordered_set_end),
  .skp_add         (skp_add),
  .skp_drop        (skp_drop),
  .window_ready    (window_ready),
  .window_trough   (trough),
  .window_peak     (peak),
  .slot_count      (slot_count),
  .read_enable     (read_enable),
  .bonded          (bonded),
  .restart_skip    (restart_skip)
);

bind elastic_buffer elastic_start_check #(.ELASTIC_DEPTH(ELASTIC_DEPTH)) u_start_check (
  .read_clock     (read_clock),
  .read_reset     (read_reset),
  .read_enable    (read_enable),
  .read_hold      (read_hold),
  .running        (running),
  .do_read        (do_read),
  .fill           (fill),
  .skp_add        (skp_add),
  .skp_drop       (skp_drop),
  .restart_skip   (restart_skip),
  .read_position  (read_position),
  .write_position (write_position),
  .read_fill      (read_fill)
);

bind rx_deskew_bond deskew_check #(.ELASTIC_DEPTH(ELASTIC_DEPTH)) u_deskew_check (
  .clock           (clock),
  .reset           (reset),
  .lane0_valid     (lane0_valid),
  .lane0_kind      (lane0_kind),
  .lane0_hold      (lane0_hold),
  .lane1_valid     (lane1_valid),
  .lane1_kind      (lane1_kind),
  .lane1_hold      (lane1_hold),
  .ordered_set_end (ordered_set_end),
  .bond_valid      (bond_valid)
);

bind link_tracker known_select_check u_known_select_check (
  .clock                (clock),
  .reset                (reset),
  .header_waiting_class (header_waiting_class),
  .credit_gained        (credit_gained)
);
