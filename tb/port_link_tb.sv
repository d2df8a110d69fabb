// Port partition testbench

`timescale 1ns/1ps

// Counts shared by the checkers bound inside the partition
package port_probe_pkg;
  int  bound = 0;
  int  skp_adds = 0;
  int  skp_drops = 0;
  int  skp_decisions = 0;
  int  lane0_fill = 0;
  int  lane0_skipped = 0;
  int  deskew_give_ups = 0;
  int  deskew_aligns = 0;
  int  deskew_lost_ends = 0;
  int  deskew_offset = 0;
  int  restarts[2] = '{0, 0};
endpackage

module port_link_tb;

  import link_pkg::*;
  import partner_pkg::*;

  // Clocks and resets
  real  core_period_ns = 1.0;
  logic core_clk = 0;
  logic ref_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic ref_rst_n = 0;
  logic engine_reset = 1;
  logic test_mode = 0;
  bit   core_clock_held = 0;
  bit   ref_clock_held = 0;

  // Clocks that test mode holds high, so that only scan_clk can drive the domains
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = core_clock_held ? 1'b1 : ~core_clk;
    end
  end

  initial
    forever begin
      #20.833;
      ref_clk = 1;
      #20.834;
      ref_clk = ref_clock_held;
    end

  // The scan clock runs at 100 MHz with +scan_clk; in functional mode it must have no effect
  bit scan_clock_on = 0;

  initial begin
    scan_clock_on = $test$plusargs("scan_clk");
    if (scan_clock_on)
      forever begin
        #5.0;
        scan_clk = ~scan_clk;
      end
  end

  // Partition under test
  logic         pipe_rx0_clk;
  logic         pipe_rx1_clk;
  logic         pipe_tx_clk;
  logic [31:0]  pipe_rx0_data;
  logic [3:0]   pipe_rx0_header;
  logic         pipe_rx0_valid;
  logic [31:0]  pipe_rx1_data;
  logic [3:0]   pipe_rx1_header;
  logic         pipe_rx1_valid;
  logic [31:0]  pipe_tx0_data;
  logic [3:0]   pipe_tx0_header;
  logic         pipe_tx0_valid;
  logic [31:0]  pipe_tx1_data;
  logic [3:0]   pipe_tx1_header;
  logic         pipe_tx1_valid;
  logic         sb_lfps_detect;
  logic         sb_phy_ready;
  logic         sb_lfps_send;
  logic [1:0]   sb_power_down;
  logic         rx_word_valid;
  logic [31:0]  rx_word_data;
  logic [1:0]   rx_word_kind;
  logic [1:0]   rx_word_bytes;
  logic         rx_word_error;
  logic         tx_word_valid;
  logic [31:0]  tx_word_data;
  logic [1:0]   tx_word_kind;
  logic [1:0]   tx_word_bytes;
  logic         tx_word_ready;
  logic         retry_write_valid;
  logic [1:0]   retry_write_entry;
  logic [1:0]   retry_write_word;
  logic [31:0]  retry_write_data;
  logic         retry_read_valid;
  logic [1:0]   retry_read_entry;
  logic         retry_return_valid;
  logic [127:0] retry_return_data;
  logic         credit_return_valid;
  logic         credit_return_class;
  logic         config_valid;
  logic [3:0]   config_address;
  logic [23:0]  config_data;
  logic         config_ack;
  logic [2:0]   status_link_state;
  logic         status_in_reset;
  logic [3:0]   status_event;
  logic         wake_request;
  logic         wake_engine_quiet;
  logic         wake_stop_request;
  logic         wake_clock_on;
  logic [3:0]   scan_out;

  port_link dut (
    .core_clk            (core_clk),
    .pipe_rx0_clk        (pipe_rx0_clk),
    .pipe_rx1_clk        (pipe_rx1_clk),
    .pipe_tx_clk         (pipe_tx_clk),
    .ref_clk             (ref_clk),
    .scan_clk            (scan_clk),
    .core_rst_n          (core_rst_n),
    .ref_rst_n           (ref_rst_n),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out),
    .pipe_rx0_data       (pipe_rx0_data),
    .pipe_rx0_header     (pipe_rx0_header),
    .pipe_rx0_valid      (pipe_rx0_valid),
    .pipe_rx1_data       (pipe_rx1_data),
    .pipe_rx1_header     (pipe_rx1_header),
    .pipe_rx1_valid      (pipe_rx1_valid),
    .pipe_tx0_data       (pipe_tx0_data),
    .pipe_tx0_header     (pipe_tx0_header),
    .pipe_tx0_valid      (pipe_tx0_valid),
    .pipe_tx1_data       (pipe_tx1_data),
    .pipe_tx1_header     (pipe_tx1_header),
    .pipe_tx1_valid      (pipe_tx1_valid),
    .sb_lfps_detect      (sb_lfps_detect),
    .sb_phy_ready        (sb_phy_ready),
    .sb_lfps_send        (sb_lfps_send),
    .sb_power_down       (sb_power_down),
    .rx_word_valid       (rx_word_valid),
    .rx_word_data        (rx_word_data),
    .rx_word_kind        (rx_word_kind),
    .rx_word_bytes       (rx_word_bytes),
    .rx_word_error       (rx_word_error),
    .tx_word_valid       (tx_word_valid),
    .tx_word_data        (tx_word_data),
    .tx_word_kind        (tx_word_kind),
    .tx_word_bytes       (tx_word_bytes),
    .tx_word_ready       (tx_word_ready),
    .retry_write_valid   (retry_write_valid),
    .retry_write_entry   (retry_write_entry),
    .retry_write_word    (retry_write_word),
    .retry_write_data    (retry_write_data),
    .retry_read_valid    (retry_read_valid),
    .retry_read_entry    (retry_read_entry),
    .retry_return_valid  (retry_return_valid),
    .retry_return_data   (retry_return_data),
    .credit_return_valid (credit_return_valid),
    .credit_return_class (credit_return_class),
    .config_valid        (config_valid),
    .config_address      (config_address),
    .config_data         (config_data),
    .config_ack          (config_ack),
    .status_link_state   (status_link_state),
    .status_in_reset     (status_in_reset),
    .status_event        (status_event),
    .wake_request        (wake_request),
    .wake_engine_quiet   (wake_engine_quiet),
    .wake_stop_request   (wake_stop_request),
    .wake_clock_on       (wake_clock_on)
  );

  // PHY and device
  usb_port_model #(.PORT(0)) phy (
    .rx0_clk     (pipe_rx0_clk),
    .rx1_clk     (pipe_rx1_clk),
    .tx_clk      (pipe_tx_clk),
    .rx0_data    (pipe_rx0_data),
    .rx0_header  (pipe_rx0_header),
    .rx0_valid   (pipe_rx0_valid),
    .rx1_data    (pipe_rx1_data),
    .rx1_header  (pipe_rx1_header),
    .rx1_valid   (pipe_rx1_valid),
    .tx0_data    (pipe_tx0_data),
    .tx0_header  (pipe_tx0_header),
    .tx0_valid   (pipe_tx0_valid),
    .tx1_data    (pipe_tx1_data),
    .tx1_header  (pipe_tx1_header),
    .tx1_valid   (pipe_tx1_valid),
    .ref_clk     (ref_clk),
    .lfps_detect (sb_lfps_detect),
    .phy_ready   (sb_phy_ready),
    .lfps_send   (sb_lfps_send),
    .power_down  (sb_power_down)
  );

  // Top side of the partition
  port_engine_model #(.PORT(0)) engine (
    .core_clk            (core_clk),
    .engine_reset        (engine_reset),
    .rx_word_valid       (rx_word_valid),
    .rx_word_data        (rx_word_data),
    .rx_word_kind        (rx_word_kind),
    .rx_word_bytes       (rx_word_bytes),
    .rx_word_error       (rx_word_error),
    .tx_word_valid       (tx_word_valid),
    .tx_word_data        (tx_word_data),
    .tx_word_kind        (tx_word_kind),
    .tx_word_bytes       (tx_word_bytes),
    .tx_word_ready       (tx_word_ready),
    .retry_write_valid   (retry_write_valid),
    .retry_write_entry   (retry_write_entry),
    .retry_write_word    (retry_write_word),
    .retry_write_data    (retry_write_data),
    .retry_read_valid    (retry_read_valid),
    .retry_read_entry    (retry_read_entry),
    .retry_return_valid  (retry_return_valid),
    .retry_return_data   (retry_return_data),
    .credit_return_valid (credit_return_valid),
    .credit_return_class (credit_return_class),
    .config_valid        (config_valid),
    .config_address      (config_address),
    .config_data         (config_data),
    .config_ack          (config_ack),
    .status_link_state   (status_link_state),
    .status_in_reset     (status_in_reset),
    .status_event        (status_event),
    .wake_request        (wake_request),
    .wake_engine_quiet   (wake_engine_quiet),
    .wake_stop_request   (wake_stop_request),
    .wake_clock_on       (wake_clock_on)
  );

  // Run settings
  string       test = "workload";
  int unsigned seed = 1;
  int          ppm = 300;
  int          skew = 1;
  int          phase_ps = 900;
  int          cluster = 1;
  int          lane0_run_phase = 0;
  int          lane1_run_phase = -1;
  int          retry_latency = 6;
  int          watchdog_us = 60;
  link_random  random;
  int unsigned next_id = 1;
  bit          feeding = 0;
  int          feed_length_min = 1017;
  int          feed_length_max = 1024;

  // Port register addresses
  localparam logic [3:0] REG_CONTROL = 4'd0;
  localparam logic [3:0] REG_U1_LIMIT = 4'd1;
  localparam logic [3:0] REG_U2_LIMIT = 4'd2;
  localparam logic [3:0] REG_LFPS_LIMIT = 4'd3;
  localparam logic [3:0] REG_EXIT_LIMIT = 4'd4;
  localparam logic [3:0] REG_LFPS_BURST = 4'd5;
  localparam logic [23:0] CONTROL_LINK_RESET = 24'h1;
  localparam logic [23:0] CONTROL_U1 = 24'h2;
  localparam logic [23:0] CONTROL_U2 = 24'h4;
  localparam logic [23:0] CONTROL_RESUME = 24'h8;
  localparam logic [23:0] CONTROL_SUSPEND = 24'h10;

  // Link states as reported
  localparam logic [2:0] STATE_RESET = 3'd0;
  localparam logic [2:0] STATE_U0 = 3'd1;
  localparam logic [2:0] STATE_U1 = 3'd2;
  localparam logic [2:0] STATE_U2 = 3'd3;
  localparam logic [2:0] STATE_U3 = 3'd4;

  function automatic link_packet new_packet(input bit to_host, input int length);
    link_packet packet;
    logic [4:0] kind;
    kind = length < 0 ? TYPE_TP : TYPE_DPH;
    packet = new({to_host, 3'd0, 28'(next_id)}, kind, length < 0 ? 0 : length);
    next_id++;
    return packet;
  endfunction

  // Traffic each way
  task automatic partner_sends(input int count, input int length_min, input int length_max);
    for (int i = 0; i < count; i++) begin
      int length;
      length = int'(random.range(length_min + 1, length_max + 1)) - 1;
      phy.partner.send(new_packet(1, length));
    end
  endtask

  task automatic engine_sends(input int count, input int length_min, input int length_max);
    for (int i = 0; i < count; i++) begin
      int length;
      length = int'(random.range(length_min + 1, length_max + 1)) - 1;
      engine.send(new_packet(0, length));
    end
  endtask

  // Keep both directions busy while feeding is set
  initial begin
    forever begin
      @(posedge core_clk);
      if (feeding) begin
        if (phy.partner.send_queue.size() < 3)
          partner_sends(1, feed_length_min, feed_length_max);
        if (engine.tx_queue.size() < 3)
          engine_sends(1, feed_length_min, feed_length_max);
      end
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ref(input int cycles);
    repeat (cycles) @(posedge ref_clk);
  endtask

  // Wait until every packet that must arrive has arrived
  task automatic drain(input int limit_cycles);
    int waited;
    waited = 0;
    while ((phy.partner.to_dut.outstanding() > 0 || phy.partner.from_dut.outstanding() > 0) &&
           waited < limit_cycles) begin
      wait_core(16);
      waited += 16;
    end
    if (waited >= limit_cycles)
      fail($sformatf("traffic did not drain: %0d to the host and %0d to the device outstanding",
                     phy.partner.to_dut.outstanding(), phy.partner.from_dut.outstanding()));
  endtask

  // Credits each side holds once the link is quiet
  task automatic check_credits_settled(input string when);
    wait_core(400);
    check(phy.partner.remote_credit[0] == CLASS0_BUFFERS && phy.partner.remote_credit[1] == CLASS1_BUFFERS,
          $sformatf("%s: device holds %0d class 0 and %0d class 1 credits, expected %0d and %0d", when,
                    phy.partner.remote_credit[0], phy.partner.remote_credit[1], CLASS0_BUFFERS, CLASS1_BUFFERS));
    check(phy.partner.local_free[0] == phy.partner.local_buffers[0] &&
          phy.partner.local_free[1] == phy.partner.local_buffers[1],
          $sformatf("%s: device buffers still in use", when));
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (status_link_state !== state && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (status_link_state !== state)
      fail($sformatf("%s: link state %0d, expected %0d (device saw %0d LGO_U, accepted %0d)", what,
                     status_link_state, state, phy.partner.low_power_requests, phy.partner.low_power_accepted));
    else
      $display("%0.3f ns: %s, link state %0d", $realtime, what, state);
  endtask

  // Link up after reset with both sides' credits advertised
  task automatic wait_link_up(input string what);
    int waited;
    waited = 0;
    while ((status_in_reset !== 1'b0 || status_link_state !== STATE_U0 || phy.partner.remote_credit[0] == 0)
           && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("%s: link not up (state %0d, in reset %0d)", what, status_link_state, status_in_reset));
    else
      $display("%0.3f ns: %s, link up", $realtime, what);
  endtask

  task automatic configure_timers();
    engine.config_write(REG_U1_LIMIT, 24'd6);
    engine.config_write(REG_U2_LIMIT, 24'd10);
    engine.config_write(REG_LFPS_LIMIT, 24'd40);
    engine.config_write(REG_EXIT_LIMIT, 24'd80);
    engine.config_write(REG_LFPS_BURST, 24'd3);
  endtask

  // A measured time in reference cycles against its limit, allowing for the synchronizers
  function automatic void check_timer(input int measured, input int limit, input string what);
    check(measured >= limit && measured <= limit + 3,
          $sformatf("%s took %0d reference cycles, the limit is %0d", what, measured, limit));
  endfunction

  task automatic apply_reset();
    core_rst_n = 0;
    ref_rst_n = 0;
    engine_reset = 1;
    wait_ref(4);
    engine.enabled = 1;
    phy.partner.phy_enabled = 1;
    wait_ref(2);
    @(posedge core_clk);
    core_rst_n <= 1;
    ref_rst_n <= 1;
    engine_reset <= 0;
    $display("%0.3f ns: resets released", $realtime);
    if (port_probe_pkg::bound > 0)
      $display("%0d checkers bound inside the partition", port_probe_pkg::bound);
    else
      $display("note: no checker bound inside the partition, whose hierarchy is not there; only its pins are checked");
    gate_checks = 1;
  endtask

  // The partition's registers see core_clk only through the port's gate, and an edge passes it only
  // after a cycle with wake_clock_on high. A configuration write takes two core cycles, so config_ack
  // may rise only after two cycles with wake_clock_on high, also when the write itself restarted a
  // stopped clock.
  bit   gate_checks = 0;
  bit   config_valid_before = 0;
  logic [1:0] clock_on_before = 2'b11;
  int   stopped_writes = 0;

  always @(negedge core_clk) begin
    if (gate_checks && config_ack === 1'b1)
      check(clock_on_before == 2'b11, "config_ack came less than two cycles after the port clock restarted");
    if (gate_checks && config_valid === 1'b1 && !config_valid_before && !clock_on_before[0])
      stopped_writes++;
    config_valid_before = config_valid === 1'b1;
    clock_on_before = {clock_on_before[0], wake_clock_on === 1'b1};
  end

  // Exits from U1 or U2 while the power test holds the link there
  bit   hold_low_power = 0;
  int   low_power_exits = 0;
  logic [2:0] held_state = STATE_U0;

  always @(posedge core_clk) begin
    if (hold_low_power) begin
      if ((held_state === STATE_U1 || held_state === STATE_U2) && status_link_state !== STATE_U1 &&
          status_link_state !== STATE_U2) begin
        low_power_exits++;
        $display("%0.3f ns: link left state %0d for %0d while held in U1 or U2", $realtime, held_state,
                 status_link_state);
      end
      held_state = status_link_state;
    end else begin
      held_state = STATE_U0;
    end
  end

  // Line rate over a window, both directions
  longint window_rx_busy;
  longint window_rx_idle;
  longint window_tx_busy;
  longint window_tx_idle;

  task automatic window_open();
    window_rx_busy = phy.partner.out.busy_bytes;
    window_rx_idle = phy.partner.out.idle_bytes;
    window_tx_busy = phy.partner.parser.busy_bytes;
    window_tx_idle = phy.partner.parser.idle_bytes;
  endtask

  task automatic window_close(output real rx_pct, output real tx_pct);
    longint rx_busy;
    longint rx_idle;
    longint tx_busy;
    longint tx_idle;
    rx_busy = phy.partner.out.busy_bytes - window_rx_busy;
    rx_idle = phy.partner.out.idle_bytes - window_rx_idle;
    tx_busy = phy.partner.parser.busy_bytes - window_tx_busy;
    tx_idle = phy.partner.parser.idle_bytes - window_tx_idle;
    rx_pct = rx_busy + rx_idle > 0 ? 100.0 * rx_busy / (rx_busy + rx_idle) : 0.0;
    tx_pct = tx_busy + tx_idle > 0 ? 100.0 * tx_busy / (tx_busy + tx_idle) : 0.0;
    $display("%0.3f ns: window: to the host %0d of %0d bytes, to the device %0d of %0d bytes", $realtime,
             rx_busy, rx_busy + rx_idle, tx_busy, tx_busy + tx_idle);
  endtask

  // Enter U2 through U1 by the inactivity timers
  task automatic enter_u2(input string what);
    engine.config_write(REG_CONTROL, CONTROL_U1 | CONTROL_U2);
    wait_state(STATE_U2, 20000, what);
    wait_ref(2);
    check_timer(phy.partner.u1_to_u2_cycles, 10, "U1 to U2");
    check(phy.partner.power_state == 2, $sformatf("%s: PHY in P%0d, expected P2", what, phy.partner.power_state));
    check(wake_clock_on === 1'b0, $sformatf("%s: port core clock still running in U2", what));
  endtask

  // Device wakes the port by LFPS; report the time to a running clock
  task automatic device_wake(output real wake_ns);
    realtime started;
    int waited;
    phy.partner.wake_requested = 1;
    while (phy.partner.wake_requested)
      @(posedge core_clk);
    started = phy.partner.wake_started_at;
    waited = 0;
    while (wake_clock_on !== 1'b1 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    wake_ns = $realtime - started;
    check(wake_clock_on === 1'b1, "port clock did not restart after LFPS");
    wait_ref(8);
    check_timer(phy.partner.last_lfps_cycles, 3, "the port's answering LFPS burst");
    $display("%0.3f ns: clock running %0.1f ns after the LFPS report", $realtime, wake_ns);
    check(wake_ns <= 500.0, $sformatf("wake took %0.1f ns, the specification's limit is 500 ns", wake_ns));
  endtask

  // Workload: line rate both ways, then U2 and wake
  task automatic run_workload();
    real rx_pct;
    real tx_pct;
    real wake_ns;
    real idle_start;
    real idle_end;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_CONTROL, 24'd0);
    feeding = 1;
    wait_core(1500);
    $display("FIGURE load_start_ns %0d", int'($realtime));
    window_open();
    wait_core(4000);
    window_close(rx_pct, tx_pct);
    $display("FIGURE load_end_ns %0d", int'($realtime));
    feeding = 0;
    $display("FIGURE line_rate_pct %0.2f", rx_pct < tx_pct ? rx_pct : tx_pct);
    check(rx_pct >= 99.5 && tx_pct >= 99.5,
          $sformatf("line rate %0.2f%% to the host, %0.2f%% to the device, below 99.5%%", rx_pct, tx_pct));
    drain(20000);
    check_credits_settled("after the workload");

    enter_u2("idle entry");
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    wait_core(1500);
    idle_end = $realtime;
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    device_wake(wake_ns);
    $display("FIGURE wake_ns %0d", int'(wake_ns + 0.5));
    wait_state(STATE_U0, 20000, "after wake");
    partner_sends(4, 0, 300);
    engine_sends(4, 0, 300);
    drain(20000);
    check_credits_settled("after wake");
  endtask

  // Retry both ways, with the store's return latency up to the contended case
  task automatic run_retry();
    int corrupted;
    int device_bad;
    int limit_gap;
    int lrty_before_reset;
    int lrty_lost;
    wait_link_up("after reset");
    engine.config_write(REG_CONTROL, 24'd0);
    corrupted = 0;
    device_bad = 0;
    // Returns at the specification's limit first, seven cycles after the request leaves the partition
    engine.retry_latency_min = retry_latency;
    engine.retry_latency_max = retry_latency;
    for (int round = 0; round < 8; round++) begin
      if (round == 4) begin
        limit_gap = phy.partner.worst_replay_gap;
        $display("%0.3f ns: replay gap with the store at its limit: %0d idle bytes", $realtime, limit_gap);
        check(limit_gap <= RETRY_GAP_LIMIT_BYTES,
              $sformatf("replay gap %0d bytes with the store at its limit exceeds %0d", limit_gap,
                        RETRY_GAP_LIMIT_BYTES));
        engine.retry_latency_min = 6;
        engine.retry_latency_max = 14;
        $display("%0.3f ns: retry returns now take 6 to 14 cycles", $realtime);
      end
      // A burst of small headers, so that several are unacknowledged at the error
      engine_sends(6, -1, 40);
      engine_sends(1, 1000, 1024);
      wait_core(20 + round * 7);
      if (!phy.partner.waiting_lrty) begin
        phy.partner.corrupt_next_header = 1;
        corrupted++;
      end
      // The device's headers fail at the port in turn
      begin
        link_packet packet;
        packet = new_packet(1, round % 2 ? 600 : -1);
        if (round % 3 == 2)
          packet.corrupt_lcw = 1;
        else
          packet.corrupt_crc16 = 1;
        phy.partner.send(packet);
        partner_sends(3, -1, 200);
        device_bad++;
      end
      drain(30000);
    end
    // LBAD while a replay runs: the first replayed header fails too
    engine_sends(6, -1, 40);
    wait_core(25);
    phy.partner.corrupt_next_header = 1;
    corrupted++;
    while (phy.partner.lbad_sent < corrupted)
      @(posedge core_clk);
    phy.partner.corrupt_next_header = 1;
    corrupted++;
    drain(30000);

    // A slow store keeps the replay running when the next LBAD comes
    engine.retry_latency_min = 80;
    engine.retry_latency_max = 80;
    engine_sends(5, -1, 40);
    wait_core(25);
    phy.partner.corrupt_next_header = 1;
    corrupted++;
    while (phy.partner.lbad_sent < corrupted)
      @(posedge core_clk);
    phy.partner.corrupt_next_header = 1;
    corrupted++;
    drain(30000);

    // Link reset while a retry read is outstanding; its return must be dropped
    engine.retry_latency_min = 150;
    engine.retry_latency_max = 150;
    engine_sends(4, -1, 40);
    wait_core(25);
    lrty_before_reset = phy.partner.lrty_received;
    phy.partner.corrupt_next_header = 1;
    corrupted++;
    begin
      int waited;
      waited = 0;
      while (engine.read_due.size() == 0 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      check(waited < 5000, "no retry read to interrupt");
    end
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(300);
    engine.config_write(REG_CONTROL, 24'd0);
    engine.retry_latency_min = 6;
    engine.retry_latency_max = 14;
    wait_link_up("after a link reset during a replay");
    lrty_lost = 1 - (phy.partner.lrty_received - lrty_before_reset);
    engine_sends(6, -1, 300);
    drain(30000);

    // A replay of headers the port already delivered
    partner_sends(4, -1, 100);
    drain(30000);
    begin
      int repeats;
      repeats = phy.partner.repeated_lgood;
      phy.partner.force_replay(3);
      wait_core(600);
      check(phy.partner.repeated_lgood == repeats + 3,
            $sformatf("port answered %0d of 3 duplicates", phy.partner.repeated_lgood - repeats));
    end

    // A header lost on the wire: the next is ahead of the port's sequence
    phy.partner.drop_next_header = 1;
    partner_sends(4, -1, 300);
    device_bad++;
    drain(30000);

    // LBAD for the first or second header of a running replay, at several store latencies: the replay
    // runs to its end, then one more LRTY and a replay from the oldest unacknowledged header
    begin
      int latencies[3] = '{7, 30, 90};
      int completed;
      completed = 0;
      foreach (latencies[i])
        for (int position = 0; position < 2; position++) begin
          int replayed_before;
          engine.retry_latency_min = latencies[i];
          engine.retry_latency_max = latencies[i];
          replayed_before = phy.partner.replayed_after_lbad;
          engine_sends(6, -1, 40);
          wait_core(25);
          phy.partner.corrupt_next_header = 1;
          phy.partner.corrupt_replayed = position;
          drain(30000);
          check(phy.partner.corrupt_replayed < 0,
                $sformatf("replay at latency %0d had no header %0d to refuse", latencies[i], position));
          corrupted += phy.partner.corrupt_replayed < 0 ? 2 : 1;
          phy.partner.corrupt_replayed = -1;
          $display("%0.3f ns: LBAD for replayed header %0d at latency %0d, %0d replayed headers followed it",
                   $realtime, position, latencies[i], phy.partner.replayed_after_lbad - replayed_before);
          if (phy.partner.replayed_after_lbad > replayed_before)
            completed++;
        end
      check(completed > 0, "no LBAD met a replay with headers still to send");
      engine.retry_latency_min = 6;
      engine.retry_latency_max = 14;
    end

    $display("%0.3f ns: %0d headers refused by the device, %0d by the port; worst replay turnaround %0.1f ns",
             $realtime, phy.partner.lbad_sent, phy.partner.lbad_received, phy.partner.worst_turnaround);
    check(phy.partner.lbad_sent == corrupted, $sformatf("device sent %0d LBAD for %0d bad headers",
                                                         phy.partner.lbad_sent, corrupted));
    // The LRTY of the replay that link reset cut may never come
    check(phy.partner.lrty_received + lrty_lost == corrupted, $sformatf("port sent %0d LRTY for %0d LBAD",
                                                                        phy.partner.lrty_received, corrupted));
    check(phy.partner.lbad_received == device_bad, $sformatf("port sent %0d LBAD for %0d bad headers",
                                                              phy.partner.lbad_received, device_bad));
    check(engine.event_count[0] == device_bad, $sformatf("port reported %0d header errors for %0d",
                                                          engine.event_count[0], device_bad));
    check(engine.max_retry_outstanding <= RETRY_ENTRIES, "too many retry reads outstanding");
    check(engine.retry_reads >= corrupted, $sformatf("only %0d retry reads for %0d replays", engine.retry_reads,
                                                      corrupted));
    check_credits_settled("after retries");
  endtask

  task automatic wait_lbad(input int count);
    int waited;
    waited = 0;
    while (phy.partner.lbad_received < count && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    check(phy.partner.lbad_received >= count, $sformatf("no LBAD for bad header %0d", count));
    wait_core(300);
  endtask

  // Wait for a timer replay of the port, LRTY with or without an LBAD before it
  // The timer starts after the test's first step, so the replay comes no sooner than its limit
  task automatic wait_replay(input int lrty_before, input int timer_cycles, input string what);
    int waited;
    int limit;
    waited = 0;
    limit = timer_cycles + 1500;
    while (phy.partner.lrty_received == lrty_before && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    check(phy.partner.lrty_received > lrty_before, $sformatf("%s: no replay within %0d cycles", what, limit));
    check(waited >= timer_cycles, $sformatf("%s: replay after %0d cycles, before the %0d-cycle timer", what, waited,
                                            timer_cycles));
    $display("%0.3f ns: %s: replay after %0d cycles", $realtime, what, waited);
  endtask

  // Lost link commands recovered by the cumulative index and the port's timers
  task automatic run_timers();
    int lrty;
    int replays;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_CONTROL, 24'd0);

    // The first two class 0 LCRD of the advertisement are lost; the third makes them good
    phy.partner.corrupt_code = LC_LCRD;
    phy.partner.corrupt_class = 0;
    phy.partner.corrupt_mask = 2'b11;
    phy.partner.corrupt_armed = 2;
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(100);
    engine.config_write(REG_CONTROL, 24'd0);
    wait_link_up("advertisement with two class 0 LCRD lost");
    replays = phy.partner.timed_replays;
    engine_sends(16, -1, -1);
    drain(20000);
    check(phy.partner.timed_replays == replays, "a timer expired although the next LCRD made good the lost ones");

    // Both class 1 LCRD of the advertisement are lost; the credit timer recovers them
    phy.partner.corrupt_class = 1;
    phy.partner.corrupt_armed = 2;
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(100);
    engine.config_write(REG_CONTROL, 24'd0);
    wait_link_up("advertisement with both class 1 LCRD lost");
    lrty = phy.partner.lrty_received;
    engine_sends(1, 500, 500);
    wait_replay(lrty, 5000, "class 1 credits lost");
    drain(20000);
    phy.partner.corrupt_class = -1;

    // One and then two LCRD lost in traffic: gains of 2 and 3, no timer
    replays = phy.partner.timed_replays;
    phy.partner.corrupt_class = 0;
    phy.partner.corrupt_armed = 1;
    engine_sends(12, -1, -1);
    partner_sends(6, -1, -1);
    drain(20000);
    phy.partner.corrupt_armed = 2;
    engine_sends(12, -1, -1);
    partner_sends(6, -1, -1);
    drain(20000);
    phy.partner.corrupt_class = -1;
    check(phy.partner.timed_replays == replays, "a timer expired after LCRD were lost in traffic");
    wait_core(400);
    check(phy.partner.corrupt_armed == 0, "the device sent too few LCRD to lose");

    // A lost LGOOD in a stream: later ones are ignored and the pending timer replays
    lrty = phy.partner.lrty_received;
    phy.partner.corrupt_code = LC_LGOOD;
    phy.partner.corrupt_armed = 1;
    engine_sends(6, -1, 100);
    wait_replay(lrty, 3000, "lost LGOOD");
    drain(20000);
    check(phy.partner.duplicates_received > 0, "no duplicate reached the device after a lost LGOOD");

    // The LGOOD of the last header before idle is lost; the entry is freed and the link can sleep
    lrty = phy.partner.lrty_received;
    phy.partner.corrupt_armed = 1;
    engine_sends(1, -1, -1);
    wait_replay(lrty, 3000, "lost last LGOOD");
    drain(20000);
    enter_u2("U2 after the last LGOOD was lost");
    feeding = 1;
    wait_state(STATE_U0, 5000, "exit for traffic");
    engine.config_write(REG_CONTROL, 24'd0);
    feeding = 0;
    drain(20000);

    // The device's LBAD is lost; the port's pending timer replays
    lrty = phy.partner.lrty_received;
    phy.partner.corrupt_code = LC_LBAD;
    phy.partner.corrupt_armed = 1;
    phy.partner.corrupt_next_header = 1;
    engine_sends(4, -1, 100);
    wait_replay(lrty, 3000, "lost LBAD");
    drain(20000);

    // The port's LRTY is lost; the device keeps ignoring headers until the next replay
    lrty = phy.partner.lrty_received;
    phy.partner.ignore_code = LC_LRTY;
    phy.partner.ignore_armed = 1;
    phy.partner.corrupt_next_header = 1;
    engine_sends(4, -1, 100);
    wait_replay(lrty, 3000, "lost LRTY");
    drain(20000);
    check_credits_settled("after lost link commands");

    // Ten microseconds without a packet bring LUP
    begin
      int lups;
      lups = phy.partner.lup_received;
      wait_core(10500);
      check(phy.partner.lup_received > lups, "no LUP after 10 us without a packet");
    end
  endtask

  // Counts that a lost SKPEND must leave as they are; the last two need the checkers
  localparam int RECOVERY_COUNTS = 12;
  bit watch_u0 = 0;
  int left_u0 = 0;

  always @(posedge core_clk)
    if (watch_u0 && (status_link_state !== STATE_U0 || status_in_reset !== 1'b0))
      left_u0++;

  task automatic recovery_snapshot(output int counts[RECOVERY_COUNTS]);
    counts[0] = phy.partner.link_starts;
    counts[1] = left_u0;
    counts[2] = phy.partner.lbad_received;
    counts[3] = phy.partner.lbad_sent;
    counts[4] = phy.partner.lrty_received;
    counts[5] = phy.partner.duplicates_received;
    for (int i = 0; i < 4; i++)
      counts[6 + i] = engine.event_count[i];
    counts[10] = port_probe_pkg::restarts[0] + port_probe_pkg::restarts[1];
    counts[11] = port_probe_pkg::deskew_give_ups;
  endtask

  task automatic check_no_recovery(input string when, input int earlier[RECOVERY_COUNTS], input int first,
                                   input int last);
    string names[RECOVERY_COUNTS] = '{"link starts", "core cycles out of U0", "LBAD from the port",
                                      "LBAD from the device", "LRTY from the port", "replayed headers delivered again",
                                      "header errors", "payload CRC errors", "link command errors",
                                      "words received in link reset", "elastic buffer read starts",
                                      "deskew give-ups"};
    int after[RECOVERY_COUNTS];
    recovery_snapshot(after);
    if (port_probe_pkg::bound == 0 && last > RECOVERY_COUNTS - 3)
      last = RECOVERY_COUNTS - 3;
    for (int i = first; i <= last; i++)
      check(after[i] == earlier[i], $sformatf("%s: %s went from %0d to %0d", when, names[i], earlier[i], after[i]));
  endtask

  // CRC errors in headers, payloads and link commands from the device
  task automatic run_crc();
    link_packet packet;
    wait_link_up("after reset");
    engine.config_write(REG_CONTROL, 24'd0);
    feed_length_min = 100;
    feed_length_max = 1024;
    feeding = 1;
    wait_core(600);

    // Header CRC-16 and LCW CRC-5, each answered by an LBAD before the next
    packet = new_packet(1, 333);
    packet.corrupt_crc16 = 1;
    phy.partner.send(packet);
    wait_lbad(1);
    packet = new_packet(1, -1);
    packet.corrupt_lcw = 1;
    phy.partner.send(packet);
    wait_lbad(2);

    // Payload CRC-32, whole and ragged lengths
    packet = new_packet(1, 1024);
    packet.corrupt_crc32 = 1;
    phy.partner.send(packet);
    packet = new_packet(1, 7);
    packet.corrupt_crc32 = 1;
    phy.partner.send(packet);
    wait_core(1500);

    // One bad copy of a link command is repaired by the other
    phy.partner.corrupt_code = LC_LGOOD;
    phy.partner.corrupt_mask = 2'b01;
    phy.partner.corrupt_armed = 2;
    wait_core(800);
    phy.partner.corrupt_code = LC_LCRD;
    phy.partner.corrupt_mask = 2'b10;
    phy.partner.corrupt_armed = 2;
    wait_core(800);
    phy.partner.corrupt_code = LC_LGOOD;
    phy.partner.corrupt_mask = 2'b10;
    phy.partner.corrupt_armed = 1;
    wait_core(800);
    check(phy.partner.corrupt_armed == 0, "the device sent no link command to corrupt");

    // A single bad block header keeps lock and the link
    begin
      int starts;
      feeding = 0;
      drain(30000);
      starts = phy.partner.link_starts;
      phy.partner.bad_block_headers = 1;
      wait_core(500);
      check(phy.partner.link_starts == starts, "a single bad block header restarted the link");
      partner_sends(3, 0, 500);
      drain(30000);
      feeding = 1;
    end

    // The device holds every buffer: the port sends exactly as many headers as it has credits
    begin
      int delivered;
      feeding = 0;
      drain(30000);
      delivered = phy.partner.from_dut.delivered_count;
      phy.partner.hold_buffers = 1;
      engine_sends(2, 200, 1024);
      engine_sends(20, -1, -1);
      wait_core(2000);
      check(phy.partner.from_dut.delivered_count - delivered == CLASS0_BUFFERS + CLASS1_BUFFERS,
            $sformatf("port sent %0d headers against %0d credits", phy.partner.from_dut.delivered_count - delivered,
                      CLASS0_BUFFERS + CLASS1_BUFFERS));
      phy.partner.hold_buffers = 0;
      drain(30000);
      feeding = 1;
    end

    // Control blocks other than SKP ordered sets are discarded, and the stream around them is intact
    phy.partner.other_control_blocks = 4;
    begin
      int waited;
      waited = 0;
      while (phy.partner.other_control_blocks > 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      check(phy.partner.other_control_blocks == 0, "device sent no control block other than SKP");
    end
    wait_core(600);

    // Both copies bad: dropped and counted
    phy.partner.queue_command(make_command(LC_LUP, 3'd0), 2'b11);
    wait_core(800);
    feeding = 0;
    drain(30000);
    check(engine.event_count[0] == 2, $sformatf("%0d header errors reported, expected 2", engine.event_count[0]));
    check(engine.event_count[1] == 2, $sformatf("%0d payload CRC errors reported, expected 2", engine.event_count[1]));
    check(engine.event_count[2] == 1, $sformatf("%0d link command errors reported, expected 1",
                                                engine.event_count[2]));
    check(phy.partner.lbad_received == 2, $sformatf("port sent %0d LBAD, expected 2", phy.partner.lbad_received));
    check_credits_settled("after CRC errors");

    // A SKPEND lost on lane 1 while the port sends a stream of headers. The lanes are bonded, so the set
    // ends in the slot of lane 0's SKPEND and the lanes keep their alignment. No word is lost, so every
    // LGOOD and LCRD of that stretch arrives and the port has no cause to replay.
    begin
      int command_errors;
      int starts;
      int lrty;
      int waited;
      command_errors = engine.event_count[2];
      starts = phy.partner.link_starts;
      lrty = phy.partner.lrty_received;
      engine_sends(40, -1, 100);
      wait_core(300);
      phy.partner.skpend_lost_lane = 1;
      phy.partner.skpend_lost_armed = 1;
      waited = 0;
      while (phy.partner.skpend_lost_armed > 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      check(phy.partner.skpend_lost_armed == 0, "device lost no SKPEND");
      drain(30000);
      partner_sends(6, 0, 600);
      engine_sends(6, 0, 600);
      drain(30000);
      check(phy.partner.link_starts == starts, "a lost SKPEND restarted the link");
      check(engine.event_count[2] == command_errors,
            $sformatf("%0d link commands with a bad CRC-5 after a lost SKPEND", engine.event_count[2] - command_errors));
      check(phy.partner.lrty_received == lrty,
            $sformatf("port replayed %0d times after a lost SKPEND", phy.partner.lrty_received - lrty));
      check_credits_settled("after a lost SKPEND");
    end

    // A SKPEND lost in the first set after a link reset, before the lanes are bonded. The deskew holds lane 0
    // at its SKPEND and gives up. The device sends a second set before any link traffic, and that set aligns
    // the lanes, so only idle blocks pass while they are apart.
    begin
      int counts[RECOVERY_COUNTS];
      int give_ups;
      int starts;
      int waited;
      recovery_snapshot(counts);
      give_ups = port_probe_pkg::deskew_give_ups;
      starts = phy.partner.link_starts;
      phy.partner.extra_warmup_sets = 1;
      engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
      wait_core(100);
      engine.config_write(REG_CONTROL, 24'd0);
      waited = 0;
      while (phy.partner.link_starts == starts && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end

      // Arm the loss while the device still sends idle blocks
      check(phy.partner.link_starts > starts && phy.partner.tx_warmup > 0,
            "link restarted too late to lose the SKPEND of its first set");
      phy.partner.skpend_lost_lane = 1;
      phy.partner.skpend_lost_armed = 1;
      wait_link_up("after a link reset with the first SKPEND lost");
      check(phy.partner.skpend_lost_armed == 0, "device lost no SKPEND after the link reset");
      partner_sends(6, 0, 600);
      engine_sends(6, 0, 600);
      drain(30000);
      $display("%0.3f ns: traffic drained after a SKPEND lost in the first set", $realtime);
      check_no_recovery("SKPEND lost in the first set", counts, 2, 8);
      if (port_probe_pkg::bound > 0)
        check(port_probe_pkg::deskew_give_ups == give_ups + 1,
              $sformatf("SKPEND lost in the first set: %0d deskew give-ups, expected 1",
                        port_probe_pkg::deskew_give_ups - give_ups));
      check_credits_settled("after a SKPEND lost in the first set");
    end
  endtask

  // SKP balance over a window. Lane and transmit clocks both carry 32 words in 33 cycles, so the
  // lane gains (1/rx - 1/tx) * 32/33 words a nanosecond. The buffers also read in the idle slot while
  // both lanes hold two words or more, and the checkers take each such catch-up read off lane 0's
  // skipped read slots, so that count goes negative when the catch-up reads outnumber the slots that
  // an empty buffer skips. Drops less adds less that net count must match the drift less the fill's
  // own change, within the read side's late view of the write pointer and the PHY's run of valid-low
  // cycles.
  realtime skp_window_start;
  int      skp_window_adds;
  int      skp_window_drops;
  int      skp_window_fill;
  int      skp_window_skipped;

  task automatic skp_window_open();
    skp_window_start = $realtime;
    skp_window_adds = port_probe_pkg::skp_adds;
    skp_window_drops = port_probe_pkg::skp_drops;
    skp_window_fill = port_probe_pkg::lane0_fill;
    skp_window_skipped = port_probe_pkg::lane0_skipped;
  endtask

  task automatic skp_window_close();
    real drift;
    int  adds;
    int  drops;
    int  fill_change;
    int  skipped;
    int  tolerance;
    drift = ($realtime - skp_window_start) * 32.0 / 33.0 * (1000.0 / phy.partner.rx_period_ps - 1.0 / 3.2);
    if (port_probe_pkg::bound == 0) begin
      $display("%0.3f ns: lanes at %0d ppm, %0.1f words of drift; SKP counts not checked without the checkers",
               $realtime, ppm, drift);
      return;
    end
    adds = port_probe_pkg::skp_adds - skp_window_adds;
    drops = port_probe_pkg::skp_drops - skp_window_drops;
    fill_change = port_probe_pkg::lane0_fill - skp_window_fill;
    skipped = port_probe_pkg::lane0_skipped - skp_window_skipped;
    tolerance = 3 + cluster;
    $display("%0.3f ns: lanes at %0d ppm, %0.1f words of drift, %0d SKP drops, %0d adds, %0d read slots skipped less catch-up reads, lane 0 fill %0d to %0d",
             $realtime, ppm, drift, drops, adds, skipped, skp_window_fill, port_probe_pkg::lane0_fill);
    check(drops - adds - skipped >= drift - fill_change - tolerance &&
          drops - adds - skipped <= drift - fill_change + tolerance,
          $sformatf("%0d SKP drops, %0d adds and %0d skipped slots less catch-up reads against %0.1f words of drift and a fill change of %0d",
                    drops, adds, skipped, drift, fill_change));
  endtask

  // SKP compensation with the lane clocks off the transmit clock, and lane skew
  task automatic run_skp();
    real rx_pct;
    real tx_pct;
    wait_link_up("after reset");
    engine.config_write(REG_CONTROL, 24'd0);
    // Long enough for several words of drift, which a buffer without SKP compensation cannot absorb
    feeding = 1;
    wait_core(1000);
    window_open();
    skp_window_open();
    wait_core(70000);
    window_close(rx_pct, tx_pct);
    skp_window_close();
    feeding = 0;
    drain(30000);
    check_credits_settled("after SKP run");

    // Within the receive tolerance nothing may be refused, damaged or lost
    if ($test$plusargs("clean")) begin
      $display("%0.3f ns: %0d LBAD from the port, %0d header and %0d payload CRC errors, %0d LRTY from the port",
               $realtime, phy.partner.lbad_received, engine.event_count[0], engine.event_count[1],
               phy.partner.lrty_received);
      check(phy.partner.lbad_received == 0 && engine.event_count[0] == 0 && engine.event_count[1] == 0,
            $sformatf("within the receive tolerance the port sent %0d LBAD and saw %0d header and %0d payload CRC errors",
                      phy.partner.lbad_received, engine.event_count[0], engine.event_count[1]));
      check(phy.partner.lrty_received == 0,
            $sformatf("within the receive tolerance the port replayed %0d times", phy.partner.lrty_received));
    end
  endtask

  // Recovery from one excursion beyond the receive tolerance, in full traffic both ways. The lanes take their
  // own runs as in the skp test. After +settle core cycles of clean traffic, the next run of lane +stretch_lane
  // is stretched by +stretch cycles and made up in its later runs, so that lane falls behind past the depth for
  // a while and then keeps its skew again. Lost words, LBAD and replays are allowed until RECOVERY_NS after the lane has made up
  // its lag, which covers two ordered sets, the device's 3 us pending timer and its replay. From then on the port
  // must receive cleanly for RECOVERY_CLEAN_NS and every header must be acknowledged. With +clean_sets the
  // port must receive cleanly from that many SKP intervals after the lane has made up its lag, and the
  // device's pending timer may only replay what was lost before.
  localparam realtime RECOVERY_NS = 5000.0;
  localparam realtime RECOVERY_CLEAN_NS = 20000.0;

  // Time from one SKP ordered set to the next on the receive lanes, valid-low cycles included
  function automatic realtime skp_interval_ns();
    realtime words_per_cycle;
    words_per_cycle = phy.lane_run_length > 0 || cluster > 1 ? 32.0 / 33.0 : 1.0;
    return (SKP_INTERVAL + 1) * 4 * phy.partner.rx_period_ps / 1000.0 / words_per_cycle;
  endfunction

  task automatic run_recovery();
    int stretch;
    int stretch_lane;
    int settle;
    int clean_sets;
    int start_counts[RECOVERY_COUNTS];
    int counts[RECOVERY_COUNTS];
    int restarts_before;
    int damaged_before;
    int pending_before;
    int to_host;
    realtime made_up;
    realtime clean_from;
    stretch = 16;
    stretch_lane = 1;
    settle = 4000;
    clean_sets = 0;
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("clean_sets=%d", clean_sets));
    void'($value$plusargs("stretch=%d", stretch));
    void'($value$plusargs("stretch_lane=%d", stretch_lane));
    if (phy.lane_run_length == 0)
      fail("the recovery test needs the lanes' own runs (+lane1_run_phase)");
    wait_link_up("after reset");
    engine.config_write(REG_CONTROL, 24'd0);
    phy.partner.pending_limit_ns = 3000;
    feeding = 1;

    // Settle inside the tolerance, where nothing may go wrong
    wait_core(1500);
    watch_u0 = 1;
    recovery_snapshot(start_counts);
    wait_core(settle);
    check_no_recovery("inside the receive tolerance before the stretch", start_counts, 0, RECOVERY_COUNTS - 1);
    check(phy.partner.to_dut.damaged_count == 0 && phy.partner.pending_replays == 0,
          "inside the receive tolerance before the stretch: packets damaged or replayed");

    // Stretch one run and wait until the lane has made it up
    recovery_snapshot(counts);
    restarts_before = port_probe_pkg::restarts[0] + port_probe_pkg::restarts[1];
    phy.partner.to_dut.damage_allowed = 1;
    phy.stretch_armed[stretch_lane] = stretch;
    while (phy.stretch_armed[stretch_lane] > 0 || phy.stretch_left[stretch_lane] > 0 ||
           phy.waive_left[stretch_lane] > 0)
      @(posedge core_clk);
    made_up = phy.made_up_at[stretch_lane];
    $display("%0.3f ns: lane %0d ran %0d valid-low cycles from %0.3f ns and made them up by %0.3f ns", $realtime,
             stretch_lane, cluster + stretch, phy.stretch_at[stretch_lane], made_up);
    if (clean_sets > 0) begin
      recovery_clean_sets(made_up, clean_sets, start_counts);
      return;
    end
    while ($realtime < made_up + RECOVERY_NS)
      @(posedge core_clk);
    clean_from = $realtime;
    $display("%0.3f ns: after the stretch: %0d packets lost or damaged, %0d LBAD from the port, %0d LRTY from the port, %0d replays by the pending timer, %0d read restarts",
             $realtime, phy.partner.to_dut.damaged_count, phy.partner.lbad_received - counts[2],
             phy.partner.lrty_received - counts[4], phy.partner.pending_replays,
             port_probe_pkg::restarts[0] + port_probe_pkg::restarts[1] - restarts_before);
    if (port_probe_pkg::bound > 0)
      check(port_probe_pkg::restarts[0] + port_probe_pkg::restarts[1] > restarts_before,
            $sformatf("a run of %0d on lane %0d pushed no lane beyond the depth", cluster + stretch, stretch_lane));
    check_no_recovery("stretched run", counts, 0, 1);

    // Receive cleanly from here to the end
    phy.partner.to_dut.damage_allowed = 0;
    recovery_snapshot(counts);
    damaged_before = phy.partner.to_dut.damaged_count;
    pending_before = phy.partner.pending_replays;
    to_host = phy.partner.to_dut.delivered_count;
    while ($realtime < clean_from + RECOVERY_CLEAN_NS) begin
      wait_core(5000);
      $display("%0.3f ns: %0.1f us after recovery: %0d LBAD from the port, %0d header and %0d payload CRC errors, %0d replays by the pending timer, %0d read restarts, %0d packets to the host",
               $realtime, ($realtime - clean_from) / 1000.0, phy.partner.lbad_received - counts[2],
               engine.event_count[0] - counts[6], engine.event_count[1] - counts[7],
               phy.partner.pending_replays - pending_before,
               port_probe_pkg::restarts[0] + port_probe_pkg::restarts[1] - counts[10],
               phy.partner.to_dut.delivered_count - to_host);
    end
    check_no_recovery($sformatf("from %0.1f us after the stretch was made up", RECOVERY_NS / 1000.0), counts, 0,
                      RECOVERY_COUNTS - 1);
    check(phy.partner.pending_replays == pending_before,
          $sformatf("%0d headers of the device went unacknowledged for 3 us after recovery",
                    phy.partner.pending_replays - pending_before));
    check(phy.partner.to_dut.delivered_count - to_host >= 20,
          $sformatf("only %0d packets to the host in %0.1f us after recovery", phy.partner.to_dut.delivered_count - to_host,
                    RECOVERY_CLEAN_NS / 1000.0));
    feeding = 0;
    drain(30000);
    check(phy.partner.unacked.size() == 0,
          $sformatf("%0d headers of the device unacknowledged at the end", phy.partner.unacked.size()));
    check(phy.partner.to_dut.damaged_count == damaged_before,
          $sformatf("%0d packets to the host lost or damaged after recovery",
                    phy.partner.to_dut.damaged_count - damaged_before));
    check_no_recovery("at the end", start_counts, 0, 1);
    watch_u0 = 0;
    check_credits_settled("after recovery");
  endtask

  // Receive cleanly from clean_sets SKP intervals after the lane made up its lag, while the device's pending
  // timer replays what was lost before; then drain with nothing lost
  task automatic recovery_clean_sets(input realtime made_up, input int clean_sets, input int start_counts[RECOVERY_COUNTS]);
    realtime clean_from;
    int      to_host;
    clean_from = made_up + clean_sets * skp_interval_ns();
    while ($realtime < clean_from)
      @(posedge core_clk);
    $display("%0.3f ns: %0d SKP intervals of %0.1f ns after the lane made up its lag: %0d packets lost or damaged so far",
             $realtime, clean_sets, skp_interval_ns(), phy.partner.to_dut.damaged_count);
    to_host = phy.partner.to_dut.delivered_count;
    watch_clean("after recovery", RECOVERY_CLEAN_NS, phy.partner.pending_limit_ns + 1000.0);
    check(phy.partner.to_dut.delivered_count - to_host >= 20,
          $sformatf("only %0d packets to the host in %0.1f us after recovery", phy.partner.to_dut.delivered_count - to_host,
                    RECOVERY_CLEAN_NS / 1000.0));
    feeding = 0;
    drain(30000);
    check(phy.partner.unacked.size() == 0,
          $sformatf("%0d headers of the device unacknowledged at the end", phy.partner.unacked.size()));
    check_no_recovery("at the end", start_counts, 0, 1);
    watch_u0 = 0;
    check_credits_settled("after recovery");
  endtask

  // Lane skew far beyond the receive tolerance, on a quiet link. Lane 1 stops for 24 words, so lane 0's buffer
  // fills past its depth and stops its reads. Lane 0 then stops for 26 words, of which lane 1 skips 24 to make up
  // its lag, so lane 1 reads on while lane 0's buffer comes round to its start level. The lanes end within reach
  // of the deskew. Only idle blocks are lost, so the port must neither refuse nor replay anything.
  task automatic elastic_out_of_range();
    int counts[RECOVERY_COUNTS];
    int lane0_starts;
    int lane1_starts;
    int give_ups;
    int to_host;
    int to_device;
    int waited;
    string when;
    when = "lane skew beyond the receive tolerance";
    recovery_snapshot(counts);
    lane0_starts = port_probe_pkg::restarts[0];
    lane1_starts = port_probe_pkg::restarts[1];
    give_ups = port_probe_pkg::deskew_give_ups;
    to_host = phy.partner.to_dut.delivered_count;
    to_device = phy.partner.from_dut.delivered_count;

    // Start four data blocks after an ordered set, so that the next set reaches the read side after the stretch
    waited = 0;
    while (phy.partner.tx_data_blocks != 4 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    check(phy.partner.tx_data_blocks == 4, "device sent no ordered set before the skew stretch");
    phy.partner.lane1_skew = skew + 24;
    repeat (24) @(posedge pipe_rx0_clk);
    phy.partner.lane1_skew = skew;
    phy.partner.valid_low_run = 26;
    $display("%0.3f ns: lane 1 stopped for 24 words, then lane 0 for 26", $realtime);

    // Let two ordered sets pass, then traffic both ways
    wait_core(1500);
    partner_sends(6, 0, 600);
    engine_sends(6, 0, 600);
    drain(30000);
    check(phy.partner.to_dut.delivered_count == to_host + 6 && phy.partner.from_dut.delivered_count == to_device + 6,
          $sformatf("%s: %0d packets to the host and %0d to the device, expected 6 each", when,
                    phy.partner.to_dut.delivered_count - to_host, phy.partner.from_dut.delivered_count - to_device));
    check_no_recovery(when, counts, 0, RECOVERY_COUNTS - 3);
    if (port_probe_pkg::bound > 0) begin
      check(port_probe_pkg::restarts[0] > lane0_starts, $sformatf("%s: lane 0's buffer never stopped its reads", when));
      $display("%0.3f ns: read restarts: %0d on lane 0, %0d on lane 1; %0d deskew give-ups", $realtime,
               port_probe_pkg::restarts[0] - lane0_starts, port_probe_pkg::restarts[1] - lane1_starts,
               port_probe_pkg::deskew_give_ups - give_ups);
    end else
      $display("%0.3f ns: read restarts not checked without the checkers", $realtime);
    check_credits_settled("after lane skew beyond the receive tolerance");
  endtask

  // SKPENDs lost on lane 0 and then on lane 1, in traffic both ways. With +cluster, a run of valid-low
  // cycles falls inside each set that loses its SKPEND. Then lane skew beyond the receive tolerance.
  task automatic run_skpend();
    int start_counts[RECOVERY_COUNTS];
    int lost_ends;
    wait_link_up("after reset");
    engine.config_write(REG_CONTROL, 24'd0);
    feed_length_min = 0;
    feed_length_max = 1024;
    feeding = 1;
    wait_core(1500);

    // Take the counts once the lanes are bonded and traffic runs both ways
    watch_u0 = 1;
    recovery_snapshot(start_counts);
    lost_ends = port_probe_pkg::deskew_lost_ends;
    for (int lane = 0; lane < 2; lane++) begin
      int counts[RECOVERY_COUNTS];
      int offset;
      int to_host;
      int to_device;
      int waited;
      string when;
      recovery_snapshot(counts);
      offset = port_probe_pkg::deskew_offset;
      to_host = phy.partner.to_dut.delivered_count;
      to_device = phy.partner.from_dut.delivered_count;
      when = $sformatf("SKPEND lost on lane %0d", lane);

      // Lose the SKPEND at the next suitable ordered set
      phy.partner.skpend_lost_lane = lane;
      phy.partner.skpend_lost_in_run = cluster > 1;
      phy.partner.skpend_lost_armed = 1;
      waited = 0;
      while (phy.partner.skpend_lost_armed > 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      check(phy.partner.skpend_lost_armed == 0, $sformatf("device lost no SKPEND on lane %0d", lane));

      // Wait past the pending and credit timers, so that a lost link command would show as a replay
      wait_core(6000);
      check(phy.partner.to_dut.delivered_count > to_host && phy.partner.from_dut.delivered_count > to_device,
            $sformatf("%s: no traffic in one direction", when));
      check_no_recovery(when, counts, 0, RECOVERY_COUNTS - 1);
      if (port_probe_pkg::bound > 0) begin
        check(port_probe_pkg::deskew_lost_ends == lost_ends + lane + 1,
              $sformatf("%s: %0d lost-SKPEND ends seen by the deskew checker, expected %0d", when,
                        port_probe_pkg::deskew_lost_ends - lost_ends, lane + 1));
        check(port_probe_pkg::deskew_offset == offset,
              $sformatf("%s: lane 1 %0d words ahead of lane 0, %0d before the loss", when,
                        port_probe_pkg::deskew_offset, offset));
      end
      $display("%0.3f ns: %s, %0d packets to the host and %0d to the device since", $realtime, when,
               phy.partner.to_dut.delivered_count - to_host, phy.partner.from_dut.delivered_count - to_device);
      if (port_probe_pkg::bound > 0)
        $display("%0.3f ns: lane 1 %0d words ahead of lane 0 before the loss and %0d after it", $realtime, offset,
                 port_probe_pkg::deskew_offset);
    end
    if (port_probe_pkg::bound == 0)
      $display("%0.3f ns: read starts, give-ups and lane offsets not checked without the checkers", $realtime);

    feeding = 0;
    drain(30000);
    check_no_recovery("after both lost SKPENDs", start_counts, 0, RECOVERY_COUNTS - 1);
    check_credits_settled("after lost SKPENDs");

    elastic_out_of_range();
    watch_u0 = 0;
  endtask

  // Watch the counts that a clean receiver leaves alone, and fail at the first that moves. Until
  // damage_ns, packets lost before the watch may still be found and replayed by the device, and link
  // commands lost before may still make either side replay. Both lanes' reads may start first_starts times
  // in all before a start counts as a restart.
  task automatic watch_clean(input string when, input realtime length_ns, input realtime damage_ns,
                             input int first_starts = 0);
    int      start[RECOVERY_COUNTS];
    int      now[RECOVERY_COUNTS];
    int      pending;
    bit      moved;
    realtime from;
    from = $realtime;
    recovery_snapshot(start);
    if (start[RECOVERY_COUNTS - 2] < first_starts)
      start[RECOVERY_COUNTS - 2] = first_starts;
    pending = phy.partner.pending_replays;
    $display("%0.3f ns: %s: watching the receiver for %0.1f us", $realtime, when, length_ns / 1000.0);
    while ($realtime < from + length_ns) begin
      @(posedge core_clk);
      if (phy.partner.to_dut.damage_allowed && $realtime >= from + damage_ns) begin
        phy.partner.to_dut.damage_allowed = 0;
        pending = phy.partner.pending_replays;
        recovery_snapshot(now);
        for (int i = 3; i <= 5; i++)
          start[i] = now[i];
      end
      recovery_snapshot(now);
      if (phy.partner.to_dut.damage_allowed)
        for (int i = 3; i <= 5; i++)
          now[i] = start[i];
      moved = phy.partner.pending_replays != pending && !phy.partner.to_dut.damage_allowed;
      for (int i = 0; i < RECOVERY_COUNTS; i++)
        if (now[i] != start[i] && (port_probe_pkg::bound > 0 || i < RECOVERY_COUNTS - 2))
          moved = 1;
      if (moved) begin
        $display("%0.3f ns: %s: first failure %0.3f us into the watch", $realtime, when,
                 ($realtime - from) / 1000.0);
        if (phy.partner.to_dut.damage_allowed) begin
          check_no_recovery(when, start, 0, 2);
          check_no_recovery(when, start, 6, RECOVERY_COUNTS - 1);
        end else
          check_no_recovery(when, start, 0, RECOVERY_COUNTS - 1);
        check(phy.partner.pending_replays == pending,
              $sformatf("%s: a header of the device went unacknowledged for %0d ns", when,
                        phy.partner.pending_limit_ns));
        return;
      end
    end
  endtask

  // Receive tolerance in full traffic both ways, with the device's packets of up to 1,024 bytes back to
  // back and its buffers freed within 50 ns. From link up on, nothing the device sends may be refused,
  // damaged or lost, and no elastic buffer may start its reads again. The traffic runs for +traffic_us.
  task automatic run_tolerance();
    int      traffic_us;
    int      to_host;
    traffic_us = 20;
    void'($value$plusargs("traffic_us=%d", traffic_us));
    phy.partner.pending_limit_ns = 3000;

    // Free each buffer 1 to 15 lane cycles after use, under 50 ns
    phy.partner.free_delay = 1;
    phy.partner.free_delay_max = 15;
    wait_link_up("after reset");
    engine.config_write(REG_CONTROL, 24'd0);
    feed_length_min = 0;
    feed_length_max = 1024;
    feeding = 1;
    watch_u0 = 1;

    // Watch from link up, where each lane's reads may start once
    to_host = phy.partner.to_dut.delivered_count;
    watch_clean("inside the receive tolerance", traffic_us * 1000.0, 0.0, 2);
    $display("%0.3f ns: %0d packets to the host, %0d LBAD and %0d LRTY from the port, %0d replays by the pending timer",
             $realtime, phy.partner.to_dut.delivered_count - to_host, phy.partner.lbad_received,
             phy.partner.lrty_received, phy.partner.pending_replays);
    check(phy.partner.to_dut.delivered_count - to_host >= traffic_us * 2,
          $sformatf("only %0d packets to the host in %0d us", phy.partner.to_dut.delivered_count - to_host,
                    traffic_us));
    feeding = 0;
    drain(30000);
    check(phy.partner.unacked.size() == 0,
          $sformatf("%0d headers of the device unacknowledged at the end", phy.partner.unacked.size()));
    watch_u0 = 0;
    check_credits_settled("after the tolerance run");
  endtask

  // Resets alone in mid-traffic, each followed at once by an access
  task automatic run_resets();
    int starts;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_CONTROL, 24'd0);
    feed_length_min = 0;
    feed_length_max = 1024;
    feeding = 1;
    wait_core(1200);

    // Core reset alone; the first access after it holds the link in reset
    $display("%0.3f ns: core reset in mid-traffic", $realtime);
    @(posedge core_clk);
    core_rst_n <= 0;
    engine_reset <= 1;
    wait_core(20);
    engine_reset <= 0;
    @(posedge core_clk);
    core_rst_n <= 1;
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(60);
    check(status_in_reset === 1'b1, "port control written in the first cycle after core reset did not hold link reset");
    // Core reset returns the limits to the partition's values, so send them again as the top does
    configure_timers();
    engine.config_write(REG_CONTROL, 24'd0);
    wait_link_up("after core reset");
    wait_core(1500);

    // Reference reset alone: the link stays up and nothing is lost
    $display("%0.3f ns: reference reset in mid-traffic", $realtime);
    starts = phy.partner.link_starts;
    @(posedge ref_clk);
    ref_rst_n <= 0;
    wait_ref(3);
    ref_rst_n <= 1;
    @(posedge core_clk);
    engine.config_write(REG_U1_LIMIT, 24'd6);
    engine.config_write(REG_U2_LIMIT, 24'd10);
    wait_core(1500);
    check(phy.partner.link_starts == starts, "reference reset alone restarted the link");
    check(status_link_state === STATE_U0, $sformatf("link state %0d after reference reset", status_link_state));
    feeding = 0;
    drain(30000);

    // The limits written after the reference reset act
    engine.config_write(REG_CONTROL, CONTROL_U1 | CONTROL_U2);
    wait_state(STATE_U2, 3000, "U2 with limits written after reference reset");
    feeding = 1;
    wait_state(STATE_U0, 3000, "exit for transmit data");
    engine.config_write(REG_CONTROL, 24'd0);
    wait_core(1000);

    // Port link reset through the port control register
    $display("%0.3f ns: port link reset in mid-traffic", $realtime);
    starts = phy.partner.link_starts;
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(200);
    check(status_in_reset === 1'b1, "port control link reset not reported");
    engine.config_write(REG_CONTROL, 24'd0);
    wait_link_up("after port link reset");
    check(phy.partner.link_starts == starts + 1, "port link reset did not restart the link");
    check(engine.event_count[3] > 0, "data received in link reset was not reported");
    wait_core(1500);
    feeding = 0;
    drain(30000);
    check_credits_settled("after resets in traffic");

    // Core reset while the port sleeps in U2, then traffic on it
    enter_u2("U2 before core reset");
    $display("%0.3f ns: core reset in U2", $realtime);
    @(posedge core_clk);
    core_rst_n <= 0;
    engine_reset <= 1;
    wait_core(20);
    engine_reset <= 0;
    @(posedge core_clk);
    core_rst_n <= 1;
    engine.config_write(REG_CONTROL, 24'd0);
    configure_timers();
    wait_link_up("after core reset in U2");
    partner_sends(20, -1, 1024);
    engine_sends(20, -1, 1024);
    drain(30000);
    check_credits_settled("after core reset in U2");
    if (scan_clock_on)
      run_test_mode();
    else
      $display("%0.3f ns: test mode not run, since the scan clock is off (+scan_clk)", $realtime);
  endtask

  // Test mode selects scan_clk for every clock and bypasses the reset synchronizers. With core_clk and
  // ref_clk held high, each reset must still act on its domain at the scan clock's pace.
  task automatic run_test_mode();
    bit seen;
    int waited;
    $display("%0.3f ns: test mode with core_clk and ref_clk held", $realtime);
    gate_checks = 0;
    engine.enabled = 0;
    phy.partner.phy_enabled = 0;
    wait_core(8);
    test_mode = 1;
    core_clock_held = 1;
    ref_clock_held = 1;
    repeat (8) @(posedge scan_clk);

    // Reference reset: link state 0 while it is held
    ref_rst_n = 0;
    seen = 0;
    repeat (12) begin
      @(posedge scan_clk);
      if (status_link_state === STATE_RESET)
        seen = 1;
    end
    check(seen, "reference reset in test mode did not bring link state 0");
    ref_rst_n = 1;

    // Core reset: link reset at once, then U0 once every domain has taken it
    core_rst_n = 0;
    repeat (4) @(posedge scan_clk);
    check(status_in_reset === 1'b1, "core reset in test mode did not put the port in link reset");
    core_rst_n = 1;
    waited = 0;
    while ((status_in_reset !== 1'b0 || status_link_state !== STATE_U0) && waited < 300) begin
      @(posedge scan_clk);
      waited++;
    end
    check(status_in_reset === 1'b0 && status_link_state === STATE_U0,
          $sformatf("test mode: link state %0d, in reset %0d, 300 scan cycles after core reset", status_link_state,
                    status_in_reset));
    $display("%0.3f ns: test mode: link reset over and U0 %0d scan cycles after core reset", $realtime, waited);
    test_mode = 0;
    core_clock_held = 0;
    ref_clock_held = 0;
  endtask

  // Queue a packet for the device, or free a held buffer, as the port's clock stops
  task automatic send_at_stop(input int edge_kind, input bit credit);
    int waited;
    if (credit) begin
      engine.hold_credits = 1;
      partner_sends(1, -1, -1);
      drain(30000);
    end
    waited = 0;
    case (edge_kind)
      0: while (wake_stop_request !== 1'b1 && waited < 30000) begin @(posedge core_clk); waited++; end
      1: while (wake_engine_quiet !== 1'b1 && waited < 30000) begin @(posedge core_clk); waited++; end
      default: while (wake_clock_on !== 1'b0 && waited < 30000) begin @(posedge core_clk); waited++; end
    endcase
    check(waited < 30000, $sformatf("clock stop step %0d never came", edge_kind));
    if (credit) begin
      engine.hold_credits = 0;
      $display("%0.3f ns: buffer freed at clock stop step %0d", $realtime, edge_kind);
      wait_core(3000);
      check_credits_settled($sformatf("buffer freed at clock stop step %0d", edge_kind));
    end else begin
      engine_sends(1, 1, 64);
      $display("%0.3f ns: packet queued at clock stop step %0d", $realtime, edge_kind);
      drain(30000);
    end
  endtask

  // U1, U2 and U3 entry and exit from every source
  task automatic run_power();
    real wake_ns;
    int bursts;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_CONTROL, 24'd0);
    partner_sends(6, 0, 1024);
    engine_sends(6, 0, 1024);
    drain(20000);

    // Inactivity timers take the link to U1 and then U2
    enter_u2("U2 by the timers");
    check(phy.partner.low_power_accepted >= 1, "no LGO_U reached the device");

    // Transmit data for a port in U2 wakes it
    bursts = phy.partner.lfps_bursts_seen;
    engine_sends(2, 10, 500);
    drain(20000);
    check(phy.partner.lfps_bursts_seen > bursts, "port sent no LFPS to wake for transmit data");

    // Credits freed while in U2 wake the port and reach the device
    engine.hold_credits = 1;
    partner_sends(3, -1, -1);
    drain(20000);
    enter_u2("U2 with buffers held");
    bursts = phy.partner.lfps_bursts_seen;
    engine.hold_credits = 0;
    wait_core(3000);
    check(phy.partner.lfps_bursts_seen > bursts, "port sent no LFPS to return credits");
    check_credits_settled("credits freed in U2");

    // Transmit data arriving at each step of the clock stop
    for (int step = 0; step < 6; step++)
      send_at_stop(step % 3, step >= 3);

    // The device refuses the port's requests, the link stays awake and usable
    begin
      int requests;
      phy.partner.refuse_low_power = 1;
      partner_sends(2, 0, 100);
      drain(20000);
      requests = phy.partner.low_power_requests;
      wait_core(3000);
      check(phy.partner.low_power_requests > requests, "port asked for no low-power state while U1 was enabled");
      check(status_link_state === STATE_U0, $sformatf("link state %0d after refused requests", status_link_state));
      phy.partner.refuse_low_power = 0;
      partner_sends(2, 0, 100);
      engine_sends(2, 0, 100);
      drain(20000);
    end

    // The device asks: U1 while it is enabled, then U1 disabled and U3, both refused.
    // A long U1 limit keeps the port's own request out of the way.
    engine.config_write(REG_CONTROL, 24'd0);
    engine.config_write(REG_U1_LIMIT, 24'd400);
    wait_core(400);
    engine.config_write(REG_CONTROL, CONTROL_U1);
    phy.partner.request_low_power(1);
    wait_state(STATE_U1, 3000, "U1 asked by the device");
    check(phy.partner.lau_received == 1, "device's LGO_U1 not answered with LAU");
    phy.partner.wake_requested = 1;
    wait_state(STATE_U0, 5000, "device wake from U1");
    engine.config_write(REG_CONTROL, 24'd0);
    wait_core(400);
    phy.partner.request_low_power(1);
    wait_core(600);
    phy.partner.request_low_power(3);
    wait_core(600);
    check(phy.partner.lxu_received == 2, $sformatf("%0d of 2 requests refused with U1 disabled and for U3",
                                                   phy.partner.lxu_received));
    check(status_link_state === STATE_U0, $sformatf("link state %0d after refused device requests",
                                                     status_link_state));
    engine.config_write(REG_U1_LIMIT, 24'd6);

    // Remote wake from U3
    engine.config_write(REG_CONTROL, CONTROL_SUSPEND);
    wait_state(STATE_U3, 20000, "suspend before remote wake");
    phy.partner.wake_requested = 1;
    wait_state(STATE_U0, 5000, "device wake from U3");
    partner_sends(2, 0, 300);
    engine_sends(2, 0, 300);
    drain(20000);

    // An exit that the device never answers ends inactive, and link reset recovers the port
    enter_u2("U2 before an unanswered exit");
    phy.partner.ignore_lfps = 1;
    engine_sends(1, 1, 100);
    wait_state(3'd6, 8000, "exit without an answer");
    wait_ref(2);
    check_timer(phy.partner.lfps_to_p3_cycles, 40, "an exit without an LFPS answer");
    phy.partner.ignore_lfps = 0;
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(100);
    engine.config_write(REG_CONTROL, 24'd0);
    wait_link_up("after the inactive state");
    drain(20000);

    // A resume that the device never answers ends inactive too. The port is then held in link reset
    // with the clock request off, which counts as idle, so its clock stops.
    enter_u2("U2 before an unanswered resume");
    phy.partner.ignore_lfps = 1;
    engine.config_write(REG_CONTROL, CONTROL_RESUME);
    wait_state(3'd6, 8000, "resume without an answer");
    begin
      int waited;
      waited = 0;
      while (wake_clock_on !== 1'b0 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      check(wake_clock_on === 1'b0, "port clock still running in the inactive state with nothing to send");
      $display("%0.3f ns: port clock stopped %0d cycles into the inactive state", $realtime, waited);
    end
    phy.partner.ignore_lfps = 0;
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(100);
    engine.config_write(REG_CONTROL, 24'd0);
    wait_link_up("after the inactive state reached by resume");
    drain(20000);

    // Suspend, a limit write in U3, resume by software
    engine.config_write(REG_CONTROL, CONTROL_SUSPEND);
    wait_state(STATE_U3, 20000, "suspend");
    wait_core(300);
    check(phy.partner.power_state == 3, $sformatf("PHY in P%0d in U3", phy.partner.power_state));
    engine.config_write(REG_U1_LIMIT, 24'd8);
    $display("%0.3f ns: limit write in U3 acknowledged", $realtime);
    engine.config_write(REG_CONTROL, CONTROL_RESUME);
    wait_state(STATE_U0, 20000, "resume");
    partner_sends(3, 0, 1024);
    engine_sends(3, 0, 1024);
    drain(20000);

    // Resume written in U0 with no entry under way
    engine.config_write(REG_CONTROL, 24'd0);
    wait_core(400);
    begin
      int requests;
      requests = phy.partner.low_power_requests;
      check(status_link_state === STATE_U0, $sformatf("link state %0d before the resume written in U0",
                                                      status_link_state));
      engine.config_write(REG_CONTROL, CONTROL_RESUME);
      wait_core(1000);
      check(status_link_state === STATE_U0 && phy.partner.low_power_requests == requests,
            $sformatf("link state %0d and %0d LGO_U after a resume written in U0, expected U0 and none",
                      status_link_state, phy.partner.low_power_requests - requests));
      $display("%0.3f ns: resume written in U0 with no entry under way", $realtime);
    end

    // Device wake from U2, the resume in U0 dropped: no exit from U1 or U2 until the device's LFPS
    low_power_exits = 0;
    hold_low_power = 1;
    enter_u2("U2 before device wake");
    wait_core(1500);
    hold_low_power = 0;
    check(low_power_exits == 0 && status_link_state === STATE_U2,
          $sformatf("link left U1 or U2 %0d times before the device's wake and is in state %0d: the resume written in U0 with no entry under way was kept",
                    low_power_exits, status_link_state));
    $display("%0.3f ns: U2 held 1500 cycles after a resume in U0, %0d exits", $realtime, low_power_exits);
    device_wake(wake_ns);
    $display("FIGURE wake_ns %0d", int'(wake_ns + 0.5));
    wait_state(STATE_U0, 20000, "device wake");
    partner_sends(3, 0, 1024);
    engine_sends(3, 0, 1024);
    drain(20000);
    check_credits_settled("after power states");
    check(stopped_writes > 0, "no configuration write met a stopped port clock");
    $display("%0.3f ns: %0d configuration writes restarted a stopped clock", $realtime, stopped_writes);
  endtask

  // Wait for the device to see the port's next LGO_U
  task automatic wait_lgo(input int requests_before, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (phy.partner.low_power_requests == requests_before && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (phy.partner.low_power_requests == requests_before)
      fail($sformatf("%s: no LGO_U reached the device within %0d cycles", what, limit_cycles));
  endtask

  // Wait for a count of packets at the device or the port
  task automatic wait_delivered(input packet_scoreboard board, input int count, input int limit_cycles,
                                output int waited);
    waited = 0;
    while (board.delivered_count < count && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Work handed to the port while its LGO_U for U1 is under way: a header offered, or with +credit a held
  // buffer freed, a swept number of cycles after the device took the LGO_U. The engine asks for the port
  // only around a clock stop, so the partition itself must carry the work out of U1.
  task automatic run_u1_work();
    bit credit;
    int delays[$];
    credit = $test$plusargs("credit");
    engine.wake_at_stop = 1;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_U1_LIMIT, 24'd30);
    engine.config_write(REG_U2_LIMIT, 24'd100000);
    engine.config_write(REG_CONTROL, CONTROL_U1);
    delays = credit ? '{0, 15, 30, 45} : '{0, 40, 80, 120, 160, 200, 240};
    foreach (delays[i]) begin
      int requests;
      int wakes;
      int waited;
      int expected;
      string what;
      what = $sformatf("%s %0d cycles after the device took LGO_U", credit ? "buffer freed" : "header offered",
                       delays[i]);
      if (credit) begin
        engine.hold_credits = 1;
        partner_sends(1, -1, -1);
        drain(20000);
      end
      wait_state(STATE_U0, 20000, $sformatf("U0 before %s", what));
      requests = phy.partner.low_power_requests;
      wait_lgo(requests, 20000, what);
      wait_core(delays[i]);
      wakes = phy.partner.wakes_started;
      if (credit) begin
        expected = phy.partner.remote_credit[0] + 1;
        engine.hold_credits = 0;
        waited = 0;
        while (phy.partner.remote_credit[0] < expected && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        check(phy.partner.remote_credit[0] >= expected,
              $sformatf("%s: no LCRD within %0d cycles, link state %0d", what, waited, status_link_state));
      end else begin
        expected = phy.partner.from_dut.delivered_count + 1;
        engine_sends(1, -1, -1);
        wait_delivered(phy.partner.from_dut, expected, 4000, waited);
        check(phy.partner.from_dut.delivered_count >= expected,
              $sformatf("%s: not sent within %0d cycles, link state %0d", what, waited, status_link_state));
      end
      check(phy.partner.wakes_started == wakes, $sformatf("%s: the device had to wake the link", what));
      $display("%0.3f ns: %s: done after %0d cycles, link state %0d", $realtime, what, waited, status_link_state);

      // Let the device wake a link left in U1
      if (status_link_state !== STATE_U0)
        phy.partner.wake_requested = 1;
      drain(20000);
    end
    engine.config_write(REG_CONTROL, 24'd0);
    wait_state(STATE_U0, 20000, "after the sweep");
    drain(20000);
    check_credits_settled("after work handed over in U1 entry");
  endtask

  // Both copies of the device's LAU lost: the device sleeps in U1 while the port is left in U0. Then
  // both sides get work; with +wake=device the device also has packets and wakes the link by LFPS,
  // with +wake=port only the port has work.
  task automatic run_lost_lau();
    string wake;
    int accepted;
    int errors;
    int to_host;
    int to_device;
    int waited;
    wake = "device";
    void'($value$plusargs("wake=%s", wake));
    engine.wake_at_stop = 1;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_U1_LIMIT, 24'd10);
    engine.config_write(REG_U2_LIMIT, 24'd100000);
    phy.partner.corrupt_code = LC_LAU;
    phy.partner.corrupt_mask = 2'b11;
    phy.partner.corrupt_armed = 1;
    accepted = phy.partner.low_power_accepted;
    errors = engine.event_count[2];
    engine.config_write(REG_CONTROL, CONTROL_U1);
    while (phy.partner.low_power_accepted == accepted || !phy.partner.asleep)
      @(posedge core_clk);
    $display("%0.3f ns: device asleep in U1 after its LAU was lost; port link state %0d", $realtime,
             status_link_state);
    wait_core(200);
    to_host = phy.partner.to_dut.delivered_count;
    to_device = phy.partner.from_dut.delivered_count;
    engine_sends(2, -1, 100);
    if (wake == "device")
      partner_sends(2, -1, 100);

    // The port must bring both ends back to traffic without software
    waited = 0;
    while ((phy.partner.to_dut.outstanding() > 0 || phy.partner.from_dut.outstanding() > 0) && waited < 30000) begin
      wait_core(16);
      waited += 16;
    end
    check(phy.partner.from_dut.outstanding() == 0 && phy.partner.to_dut.outstanding() == 0,
          $sformatf("LAU lost, %s wakes: %0d of 2 headers reached the device and %0d of %0d the port in %0d us; link state %0d, device %s",
                    wake, phy.partner.from_dut.delivered_count - to_device, phy.partner.to_dut.delivered_count - to_host,
                    wake == "device" ? 2 : 0, waited / 1000, status_link_state,
                    phy.partner.asleep ? "still asleep" : "awake"));
    check(engine.event_count[2] == errors + 1,
          $sformatf("%0d link command errors for the lost LAU, expected 1", engine.event_count[2] - errors));
    engine.config_write(REG_CONTROL, 24'd0);
    wait_state(STATE_U0, 20000, "after the lost LAU");
    drain(20000);
    check_credits_settled("after a lost LAU");
  endtask

  // Resume written while the port repeats its LGO_U for U3: the device refuses the first and accepts the
  // next, and the resume comes a swept time after the refused LGO_U reached the device
  task automatic run_resume_u3();
    engine.wake_at_stop = 1;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_CONTROL, 24'd0);
    for (int delay = 180; delay <= 380; delay += 10) begin
      int requests;
      realtime refused_at;
      string what;
      what = $sformatf("resume %0d ns after the refused LGO_U for U3", delay);
      phy.partner.refuse_count = 1;
      requests = phy.partner.low_power_requests;
      engine.config_write(REG_CONTROL, CONTROL_SUSPEND);
      wait_lgo(requests, 20000, what);
      refused_at = phy.partner.lgo_received_at;
      while ($realtime < refused_at + delay)
        @(posedge core_clk);
      engine.config_write(REG_CONTROL, CONTROL_RESUME);
      wait_core(3000);
      check(status_link_state === STATE_U0,
            $sformatf("%s: link state %0d 3 us later, device accepted %0d LGO_U", what, status_link_state,
                      phy.partner.low_power_accepted));
      $display("%0.3f ns: %s: link state %0d, %0d LGO_U seen", $realtime, what, status_link_state,
               phy.partner.low_power_requests - requests);

      // Bring a link left in U3 back for the next delay
      if (status_link_state !== STATE_U0) begin
        engine.config_write(REG_CONTROL, CONTROL_RESUME);
        wait_state(STATE_U0, 20000, $sformatf("%s, second resume", what));
      end
      phy.partner.refuse_count = 0;
      wait_core(300);
    end

    // A resume taken in U0 leaves nothing pending: the next U1 entry holds
    engine.config_write(REG_CONTROL, CONTROL_RESUME);
    wait_core(300);
    engine.config_write(REG_U1_LIMIT, 24'd10);
    engine.config_write(REG_CONTROL, CONTROL_U1);
    wait_state(STATE_U1, 20000, "U1 after the resumes");
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge core_clk);
      if (status_link_state !== STATE_U1 && status_link_state !== STATE_U2) begin
        fail($sformatf("link left U1 %0d cycles after entering it with nothing to send (state %0d)", cycle,
                       status_link_state));
        break;
      end
    end
    engine.config_write(REG_CONTROL, CONTROL_RESUME);
    wait_state(STATE_U0, 20000, "U0 after the resume from U1");
    engine.config_write(REG_CONTROL, 24'd0);

    partner_sends(3, 0, 300);
    engine_sends(3, 0, 300);
    drain(20000);
    check_credits_settled("after resumes during U3 entry");
  endtask

  // U0 inactivity timer against short activity: one header from the port, LGOOD at once and an LCRD about
  // 300 ns later, from the device or with +credit from the port for a header it received. The LGO_U for U1
  // must come no sooner than the 500 ns limit after that LCRD.
  task automatic run_inactivity();
    bit credit;
    realtime limit_ns;
    credit = $test$plusargs("credit");
    engine.wake_at_stop = 1;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_U1_LIMIT, 24'd12);
    engine.config_write(REG_U2_LIMIT, 24'd100000);
    limit_ns = 12 * 41.667;
    engine.config_write(REG_CONTROL, CONTROL_U1);
    for (int round = 0; round < 10; round++) begin
      int requests;
      realtime last_lcrd;
      realtime gap;
      string what;
      wait_state(STATE_U0, 20000, $sformatf("U0 before round %0d", round));
      wait_core(300 + 7 * round);
      requests = phy.partner.low_power_requests;
      if (credit) begin
        engine.free_delay = 290 + 3 * round;
        partner_sends(1, -1, -1);
      end else begin
        phy.partner.free_delay = 90 + round;
        engine_sends(1, -1, -1);
      end
      wait_lgo(requests, 20000, $sformatf("round %0d", round));
      last_lcrd = credit ? phy.partner.lcrd_received_at : phy.partner.lcrd_sent_at;
      gap = phy.partner.lgo_received_at - last_lcrd;
      what = credit ? "the port's LCRD reached the device" : "the device sent its LCRD";
      check(gap >= limit_ns, $sformatf("round %0d: LGO_U for U1 %0.1f ns after %s, the U1 limit is %0.1f ns",
                                       round, gap, what, limit_ns));
      $display("%0.3f ns: round %0d: LGO_U for U1 %0.1f ns after %s", $realtime, round, gap, what);
      wait_state(STATE_U1, 5000, $sformatf("U1 in round %0d", round));
      wait_core(200);
      phy.partner.wake_requested = 1;
    end
    wait_state(STATE_U0, 20000, "after the last round");
    engine.config_write(REG_CONTROL, 24'd0);
    phy.partner.free_delay = 4;
    engine.free_delay = 6;
    drain(20000);
    check_credits_settled("after the inactivity rounds");
  endtask

  // Three class 0 LCRD lost in a row: the device has four class 0 buffers and loses the first three LCRD
  // after a link reset. The fourth must restore all four credits, so six class 0 headers go out well
  // before the credit timer could act.
  task automatic run_lost_credits();
    int delivered;
    int waited;
    wait_link_up("after reset");
    engine.config_write(REG_CONTROL, 24'd0);

    // Arm the losses once the first advertisement is out
    while (phy.partner.commands.size() > 0)
      @(posedge core_clk);
    wait_core(50);
    phy.partner.local_buffers[0] = 4;
    phy.partner.corrupt_code = LC_LCRD;
    phy.partner.corrupt_class = 0;
    phy.partner.corrupt_mask = 2'b11;
    phy.partner.corrupt_armed = 3;
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(100);
    engine.config_write(REG_CONTROL, 24'd0);
    wait_link_up("link reset with the first three class 0 LCRD lost");
    check(phy.partner.corrupt_armed == 0, $sformatf("device lost only %0d of 3 LCRD", 3 - phy.partner.corrupt_armed));
    delivered = phy.partner.from_dut.delivered_count;
    engine_sends(6, -1, -1);
    wait_delivered(phy.partner.from_dut, delivered + 6, 4000, waited);
    check(phy.partner.from_dut.delivered_count == delivered + 6,
          $sformatf("three class 0 LCRD lost: %0d of 6 class 0 headers sent in 4 us, the fourth LCRD must give four credits",
                    phy.partner.from_dut.delivered_count - delivered));
    $display("%0.3f ns: %0d class 0 headers sent in %0d cycles after three lost LCRD", $realtime,
             phy.partner.from_dut.delivered_count - delivered, waited);
    phy.partner.corrupt_class = -1;
    drain(20000);
    check_credits_settled("after three lost LCRD");
  endtask

  // The device sends the same LGO_U twice in a row, for U3 and for U2 while U2 is disabled; one LXU answers
  task automatic run_double_lgo();
    int states[2] = '{3, 2};
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_CONTROL, 24'd0);
    foreach (states[i]) begin
      int refused;
      int accepted;
      refused = phy.partner.lxu_received;
      accepted = phy.partner.lau_received;
      phy.partner.request_low_power(states[i]);
      phy.partner.request_low_power(states[i]);
      wait_core(1000);
      check(phy.partner.lxu_received - refused == 1 && phy.partner.lau_received == accepted,
            $sformatf("two LGO_U for U%0d back to back: %0d LXU and %0d LAU, expected one LXU", states[i],
                      phy.partner.lxu_received - refused, phy.partner.lau_received - accepted));
      check(status_link_state === STATE_U0, $sformatf("link state %0d after refused LGO_U", status_link_state));
      phy.partner.asked_state = 0;
    end
    partner_sends(3, 0, 300);
    engine_sends(3, 0, 300);
    drain(20000);
    check_credits_settled("after back-to-back LGO_U");
  endtask

  // Class 0 credits across the port's LRTY, with four class 0 buffers at the device. With +case=random each
  // buffer is freed 0.2 to 1.5 us after use while the engine offers class 0 headers all the time and the
  // device refuses one now and then. With +case=cross the device frees one buffer a swept time after its
  // LBAD, so that its LCRD crosses the port's LRTY; +case=double refuses the first replayed header as well,
  // which puts two LRTY in flight. With +held the device holds its answers until both LRTY have arrived and
  // then answers each, or with +answers=one both with one LCRD. +case=lost loses three class 0 LCRD after
  // the repeat that answers an LRTY, or with +held the repeats that answer two; with +answers=new the
  // device answers with the index of a buffer freed after the LRTY. The device fails any header that finds no free buffer of its class.
  task automatic four_class0_buffers();
    wait_link_up("after reset");
    engine.config_write(REG_CONTROL, 24'd0);
    while (phy.partner.commands.size() > 0)
      @(posedge core_clk);
    wait_core(50);
    phy.partner.local_buffers[0] = 4;
    engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_core(100);
    engine.config_write(REG_CONTROL, 24'd0);
    wait_link_up("link reset with four class 0 buffers at the device");
  endtask

  // Times after the LRTY reaches the device at which it frees its buffers, the first three LCRD lost
  localparam realtime LOST_LCRD_NS[4] = '{390.0, 590.0, 610.0, 900.0};
  localparam realtime LOST_LCRD_LIMIT_NS = 2000.0;

  // The device refuses the first of 8 class 0 headers, and the three LCRD that follow the repeat of its
  // answer to the port's LRTY lose both copies. The fourth carries the index that the port saw last, so
  // it must give four credits, and the last four headers must go out within LOST_LCRD_LIMIT_NS of it.
  // With held set the device refuses the first replayed header as well and holds its answers until both
  // LRTY have arrived, then sends answers of them. With answers at 0 the answer waits for the first buffer
  // freed after the replay, so that it carries a new index.
  task automatic credit_lost(input bit held, input int answers);
    int      delivered;
    int      command_errors;
    int      lrty;
    int      waited;
    realtime lrty_at;
    delivered = phy.partner.from_dut.delivered_count;
    command_errors = engine.event_count[2];
    lrty = phy.partner.lrty_received;
    phy.partner.hold_buffers = 1;
    phy.partner.hold_lrty_answers = held || answers == 0;
    phy.partner.corrupt_next_header = 1;
    if (held)
      phy.partner.corrupt_replayed = 0;
    engine_sends(8, -1, -1);

    // Wait for the port's LRTY at the device
    waited = 0;
    while (phy.partner.lrty_received < lrty + (held ? 2 : 1) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    check(phy.partner.lrty_received == lrty + (held ? 2 : 1),
          $sformatf("%0d LRTY from the port after the device's LBAD", phy.partner.lrty_received - lrty));
    lrty_at = $realtime;
    if (answers == 0) begin
      while (phy.partner.free_timer.size() == 0 && $realtime < lrty_at + LOST_LCRD_NS[0])
        @(posedge core_clk);
      phy.partner.release_buffer_in_answer();
      $display("%0.3f ns: device answers with a freed buffer's class 0 index %0d", $realtime,
               phy.partner.local_last[0]);
    end else if (held)
      phy.partner.release_lrty_answers(answers);
    $display("%0.3f ns: LRTY at the device, which answers with class 0 index %0d", $realtime,
             phy.partner.local_last[0]);

    // Free the four buffers, losing the first three LCRD
    for (int i = 0; i < 4; i++) begin
      while ($realtime < lrty_at + LOST_LCRD_NS[i])
        @(posedge core_clk);
      check(phy.partner.free_timer.size() > 0, $sformatf("no class 0 buffer in use %0.0f ns after the LRTY",
                                                         LOST_LCRD_NS[i]));
      if (i < 3) begin
        phy.partner.corrupt_code = LC_LCRD;
        phy.partner.corrupt_class = 0;
        phy.partner.corrupt_mask = 2'b11;
        phy.partner.corrupt_armed = 1;
      end
      phy.partner.release_buffer();
      $display("%0.3f ns: device frees a class 0 buffer, LCRD index %0d%s", $realtime, phy.partner.local_last[0],
               i < 3 ? " with both copies damaged" : "");
    end
    phy.partner.hold_buffers = 0;

    // The fourth LCRD makes up the three lost ones
    wait_delivered(phy.partner.from_dut, delivered + 8, int'(LOST_LCRD_LIMIT_NS / core_period_ns), waited);
    $display("%0.3f ns: %0d of 8 headers at the device, %0d link command errors at the port", $realtime,
             phy.partner.from_dut.delivered_count - delivered, engine.event_count[2] - command_errors);
    check(engine.event_count[2] - command_errors == 3,
          $sformatf("%0d link command errors for three LCRD with both copies damaged",
                    engine.event_count[2] - command_errors));
    check(phy.partner.from_dut.delivered_count == delivered + 8,
          $sformatf("%0d of 8 class 0 headers sent %0.1f us after the LCRD that makes up three lost ones",
                    phy.partner.from_dut.delivered_count - delivered, LOST_LCRD_LIMIT_NS / 1000.0));
    phy.partner.corrupt_armed = 0;
  endtask

  task automatic run_credit_replay();
    string mode;
    int lrty;
    int delivered;
    bit held;
    int answers;
    mode = "random";
    void'($value$plusargs("case=%s", mode));
    held = $test$plusargs("held");
    answers = $test$plusargs("answers=one") ? 1 : $test$plusargs("answers=new") ? 0 : 2;
    four_class0_buffers();
    lrty = phy.partner.lrty_received;
    delivered = phy.partner.from_dut.delivered_count;
    if (mode == "lost") begin
      // Free each buffer 0.3 to 0.6 us after use, once the chosen frees are done
      phy.partner.free_delay = 94;
      phy.partner.free_delay_max = 188;
      credit_lost(held, answers);
    end else if (mode == "random") begin
      int refused;
      int next_refusal;
      phy.partner.free_delay = 63;
      phy.partner.free_delay_max = 469;
      refused = 0;
      next_refusal = int'(random.range(200, 900));
      for (int cycle = 0; cycle < 25000; cycle++) begin
        @(posedge core_clk);
        if (engine.tx_queue.size() < 3)
          engine_sends(1, -1, -1);
        if (cycle == next_refusal) begin
          if (!phy.partner.waiting_lrty && !phy.partner.corrupt_next_header) begin
            phy.partner.corrupt_next_header = 1;
            refused++;
          end
          next_refusal = cycle + int'(random.range(200, 900));
        end
      end
      $display("%0.3f ns: %0d class 0 headers sent, %0d refused by the device, %0d LRTY", $realtime,
               phy.partner.from_dut.delivered_count - delivered, phy.partner.lbad_sent,
               phy.partner.lrty_received - lrty);
    end else begin
      for (int round = 0; round < 16; round++) begin
        int lbad;
        int waited;
        realtime delay_ns;
        delay_ns = (mode == "double" ? 10.0 : 6.0) * round;
        phy.partner.hold_buffers = 1;
        delivered = phy.partner.from_dut.delivered_count;
        engine_sends(3, -1, -1);
        wait_delivered(phy.partner.from_dut, delivered + 3, 4000, waited);
        check(phy.partner.from_dut.delivered_count == delivered + 3, $sformatf("round %0d: first three headers not sent",
                                                                                round));
        lbad = phy.partner.lbad_sent;
        phy.partner.hold_lrty_answers = held;
        phy.partner.corrupt_next_header = 1;
        if (mode == "double")
          phy.partner.corrupt_replayed = 0;
        engine_sends(6, -1, -1);
        waited = 0;
        while (phy.partner.lbad_sent == lbad && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        check(phy.partner.lbad_sent > lbad, $sformatf("round %0d: the device refused no header", round));

        // Hold the answers until both LRTY have arrived
        if (held) begin
          waited = 0;
          while (phy.partner.held_lrty_answers < (mode == "double" ? 2 : 1) && waited < 4000) begin
            @(posedge core_clk);
            waited++;
          end
          check(phy.partner.held_lrty_answers == (mode == "double" ? 2 : 1),
                $sformatf("round %0d: %0d LRTY held at the device", round, phy.partner.held_lrty_answers));
        end

        // Free one buffer as the LRTY comes back, with the held answers before or after its LCRD
        if (held && round % 2 == 1)
          phy.partner.release_lrty_answers(answers);
        #(delay_ns);
        phy.partner.release_buffer();
        $display("%0.3f ns: round %0d: LCRD for one freed buffer %0.1f ns after the device's LBAD", $realtime, round,
                 delay_ns);
        if (held && round % 2 == 0)
          phy.partner.release_lrty_answers(answers);
        wait_core(1500);
        phy.partner.hold_buffers = 0;
        phy.partner.corrupt_replayed = -1;
        drain(20000);

        // Start the next round with every buffer free and advertised
        waited = 0;
        while ((phy.partner.free_timer.size() > 0 || phy.partner.commands.size() > 0) && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        wait_core(200);
        if (mode == "double")
          check(phy.partner.lbad_sent == lbad + 2, $sformatf("round %0d: %0d LBAD from the device, expected 2", round,
                                                             phy.partner.lbad_sent - lbad));
      end
    end
    phy.partner.hold_buffers = 0;
    phy.partner.free_delay_max = 0;
    drain(30000);
    wait_core(2000);
    check(phy.partner.lrty_received > lrty, "the port never replayed");
    check(phy.partner.remote_credit[0] == CLASS0_BUFFERS && phy.partner.local_free[0] == 4,
          $sformatf("after the replays the device holds %0d of %0d class 0 credits and %0d of 4 class 0 buffers are free",
                    phy.partner.remote_credit[0], CLASS0_BUFFERS, phy.partner.local_free[0]));
    $display("%0.3f ns: %0d LRTY from the port, %0d headers delivered", $realtime, phy.partner.lrty_received - lrty,
             phy.partner.from_dut.delivered_count);
  endtask

  // U1 entry by the inactivity timer while LUP keep the link alive: U1 enabled after a short burst, with
  // +limit the U1 limit in reference cycles (0 keeps the partition's reset limit of 240) and with +lup=both
  // the device sending LUP every 10 us as well (+lup=port for the port's alone). The LGO_U for U1 must
  // come once the link has been quiet for the limit, from the last activity that is not an LUP, and at
  // most UP_TO_LIMIT_SLACK reference cycles later for the synchronizers and both transmit paths.
  localparam int UP_TO_LIMIT_SLACK = 12;

  task automatic run_lup_idle();
    int limit;
    string lup;
    realtime limit_ns;
    realtime gap;
    realtime started;
    int waited;
    limit = 0;
    lup = "both";
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("lup=%s", lup));
    wait_link_up("after reset");

    // Short exits as in the other power tests; the U1 limit stays at its reset value unless +limit
    engine.config_write(REG_LFPS_LIMIT, 24'd40);
    engine.config_write(REG_EXIT_LIMIT, 24'd80);
    engine.config_write(REG_LFPS_BURST, 24'd3);
    if (limit > 0)
      engine.config_write(REG_U1_LIMIT, 24'(limit));
    else
      limit = 240;
    limit_ns = limit * 41.667;
    if (lup == "both")
      phy.partner.lup_interval_ns = 10000;
    engine.config_write(REG_CONTROL, CONTROL_U1);
    partner_sends(3, -1, 300);
    engine_sends(3, -1, 300);
    drain(20000);
    $display("%0.3f ns: burst over, U1 limit %0d reference cycles (%0.1f ns), LUP from %s", $realtime, limit, limit_ns,
             lup == "both" ? "both ends" : "the port only");

    // Wait for the port's LGO_U for up to twice the limit and 10 us
    started = $realtime;
    waited = 0;
    while (phy.partner.low_power_requests == 0 && $realtime < started + 2 * limit_ns + 10000.0)
      @(posedge core_clk);
    check(phy.partner.low_power_requests > 0,
          $sformatf("no LGO_U for U1 in %0.1f us of quiet link with a U1 limit of %0.1f us; %0d LUP from the port, %0d from the device",
                    ($realtime - phy.partner.activity_at) / 1000.0, limit_ns / 1000.0, phy.partner.lup_received,
                    phy.partner.lup_sent));
    if (phy.partner.low_power_requests > 0) begin
      gap = phy.partner.lgo_received_at - phy.partner.lgo_activity_at;
      $display("%0.3f ns: LGO_U for U1 %0.1f ns after the last activity that is not an LUP (%0d LUP from the port, %0d from the device)",
               $realtime, gap, phy.partner.lup_received, phy.partner.lup_sent);
      check(gap >= limit_ns && gap <= limit_ns + UP_TO_LIMIT_SLACK * 41.667,
            $sformatf("LGO_U for U1 %0.1f ns after the last activity that is not an LUP, expected %0.1f to %0.1f ns",
                      gap, limit_ns, limit_ns + UP_TO_LIMIT_SLACK * 41.667));
      wait_state(STATE_U1, 5000, "U1 by the inactivity timer");
    end
    phy.partner.lup_interval_ns = 0;
    if (status_link_state === STATE_U1) begin
      wait_core(200);
      phy.partner.wake_requested = 1;
      wait_state(STATE_U0, 20000, "device wake from U1");
    end
    engine.config_write(REG_CONTROL, 24'd0);
    drain(20000);
  endtask

  // U0 inactivity timer against activity just before it expires, at U1_LIMIT 12 (500 ns). The device refuses
  // the first LGO_U of each round and frees its buffer late, then sends a header a swept 520 to 710 ns after the
  // last activity at its pins, which is about 80 ns before the port's restarted timer expires once the
  // synchronizers and both receive paths are counted. The port answers it at once. Every LGO_U must follow at least the limit of quiet link.
  task automatic run_late_activity();
    realtime limit_ns;
    engine.wake_at_stop = 1;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_U1_LIMIT, 24'd12);
    engine.config_write(REG_U2_LIMIT, 24'd100000);
    limit_ns = 12 * 41.667;
    engine.config_write(REG_CONTROL, CONTROL_U1);
    for (int round = 0; round < 14; round++) begin
      int requests;
      int accepted;
      realtime offset_ns;
      realtime last;
      int jitter;
      wait_state(STATE_U0, 20000, $sformatf("U0 before round %0d", round));
      wait_core(300 + 11 * round);
      requests = phy.partner.low_power_requests;
      accepted = phy.partner.low_power_accepted;
      phy.partner.refuse_count = 1;
      phy.partner.free_delay = 60 + int'(random.below(60));
      engine_sends(1, -1, -1);
      wait_lgo(requests, 20000, $sformatf("round %0d, refused LGO_U", round));
      requests = phy.partner.low_power_requests;

      // A header from the device about 80 ns before the restarted timer expires
      jitter = int'(random.below(13));
      offset_ns = 520.0 + (round * 13 + jitter) % 190;
      last = phy.partner.activity_at;
      while ($realtime < phy.partner.activity_at + offset_ns || last != phy.partner.activity_at) begin
        last = phy.partner.activity_at;
        @(posedge core_clk);
      end
      partner_sends(1, -1, -1);
      $display("%0.3f ns: round %0d: header from the device %0.1f ns after the last activity", $realtime, round,
               offset_ns);

      // Every LGO_U until one is accepted
      while (phy.partner.low_power_accepted == accepted) begin
        realtime gap;
        wait_lgo(requests, 20000, $sformatf("round %0d", round));
        if (phy.partner.low_power_requests == requests)
          break;
        requests = phy.partner.low_power_requests;
        gap = phy.partner.lgo_received_at - phy.partner.lgo_activity_at;
        $display("%0.3f ns: round %0d: LGO_U for U1 %0.1f ns after the last activity", $realtime, round, gap);
        check(gap >= limit_ns, $sformatf("round %0d: LGO_U for U1 %0.1f ns after the last activity at the pins, the U1 limit is %0.1f ns",
                                         round, gap, limit_ns));
      end
      wait_state(STATE_U1, 5000, $sformatf("U1 in round %0d", round));
      wait_core(200);
      phy.partner.wake_requested = 1;
    end
    wait_state(STATE_U0, 20000, "after the last round");
    engine.config_write(REG_CONTROL, 24'd0);
    phy.partner.free_delay = 4;
    drain(20000);
    check_credits_settled("after late activity");
  endtask

  // Answers held while the port's own LGO_U waits: the device loses the port's LGO_U for U1, sends three
  // headers 0.6 us later, and its 3 us pending timer replays all three. Every answer must go out once, in the
  // order of the received headers, and the first after the exit must be LGOOD for the first header.
  task automatic run_held_answers();
    int waited;
    realtime lost_at;
    int matched;
    engine.wake_at_stop = 1;
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_U1_LIMIT, 24'd12);
    engine.config_write(REG_U2_LIMIT, 24'd100000);
    phy.partner.pending_limit_ns = 3000;
    phy.partner.ignore_code = LC_LGO_U;
    phy.partner.ignore_armed = 1;
    engine.config_write(REG_CONTROL, CONTROL_U1);
    waited = 0;
    while (phy.partner.ignore_armed > 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    check(phy.partner.ignore_armed == 0, "the port sent no LGO_U to lose");
    lost_at = phy.partner.ignored_at;
    phy.partner.answer_log.delete();
    phy.partner.header_log.delete();
    phy.partner.log_answers = 1;
    while ($realtime < lost_at + 600.0)
      @(posedge core_clk);
    partner_sends(3, -1, -1);
    $display("%0.3f ns: three headers from the device 0.6 us after its lost LGO_U", $realtime);

    // Wait until every header is acknowledged
    waited = 0;
    while ((phy.partner.unacked.size() > 0 || phy.partner.send_queue.size() > 0) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(500);
    phy.partner.log_answers = 0;
    check(phy.partner.unacked.size() == 0, $sformatf("%0d headers of the device never acknowledged",
                                                    phy.partner.unacked.size()));
    check(phy.partner.pending_replays > 0, "the device's pending timer never replayed");
    begin
      string answers;
      string headers;
      answers = "";
      headers = "";
      foreach (phy.partner.answer_log[i])
        answers = {answers, phy.partner.answer_log[i] < 0 ? " LBAD" : $sformatf(" LGOOD %0d", phy.partner.answer_log[i])};
      foreach (phy.partner.header_log[i])
        headers = {headers, $sformatf(" %0d", phy.partner.header_log[i])};
      $display("%0.3f ns: headers sent by the device:%s; answers from the port:%s", $realtime, headers, answers);

      check(phy.partner.answer_log.size() > 0 && phy.partner.answer_log[0] == phy.partner.header_log[0],
            $sformatf("first answer after the unanswered LGO_U is%s, expected LGOOD %0d",
                      phy.partner.answer_log.size() > 0 ? answers.substr(0, phy.partner.answer_log[0] < 0 ? 4 : 7) : " none",
                      phy.partner.header_log.size() > 0 ? phy.partner.header_log[0] : 0));

      // Each answer belongs to a later received header than the answer before it
      matched = 0;
      foreach (phy.partner.answer_log[i]) begin
        while (matched < phy.partner.header_log.size() && phy.partner.header_log[matched] != phy.partner.answer_log[i])
          matched++;
        if (matched >= phy.partner.header_log.size()) begin
          fail($sformatf("answer %0d of the port is %s, out of the order of the received headers (headers%s, answers%s)",
                         i, phy.partner.answer_log[i] < 0 ? "LBAD" : $sformatf("LGOOD %0d", phy.partner.answer_log[i]),
                         headers, answers));
          break;
        end
        matched++;
      end
    end
    phy.partner.pending_limit_ns = 0;
    engine.config_write(REG_CONTROL, 24'd0);
    if (status_link_state !== STATE_U0)
      phy.partner.wake_requested = 1;
    wait_state(STATE_U0, 20000, "after the held answers");
    drain(20000);
    check_credits_settled("after the held answers");
  endtask

  // The device asks for U2 (U2 disabled) or U3 and asks again as soon as each LXU arrives, eight requests a
  // round; every one must be answered
  task automatic run_lgo_after_lxu();
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_U1_LIMIT, 24'd400);
    engine.config_write(REG_CONTROL, CONTROL_U1);
    for (int round = 0; round < 12; round++) begin
      int target;
      int refused;
      int accepted;
      int waited;
      target = round % 3 == 2 ? 3 : 2;
      refused = phy.partner.lxu_received;
      accepted = phy.partner.lau_received;
      phy.partner.lgo_repeats = 7;
      phy.partner.request_low_power(target);
      waited = 0;
      while (phy.partner.lxu_received - refused < 8 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      check(phy.partner.lxu_received - refused == 8 && phy.partner.lau_received == accepted,
            $sformatf("round %0d: %0d LXU and %0d LAU for 8 LGO_U for U%0d, each sent as the previous answer arrived; the device waits on its own timeout",
                      round, phy.partner.lxu_received - refused, phy.partner.lau_received - accepted, target));
      $display("%0.3f ns: round %0d: %0d of 8 LGO_U for U%0d answered in %0d cycles", $realtime, round,
               phy.partner.lxu_received - refused, target, waited);
      phy.partner.lgo_repeats = 0;
      phy.partner.asked_state = 0;
      check(status_link_state === STATE_U0, $sformatf("link state %0d after refused LGO_U", status_link_state));
      wait_core(150 + 17 * round);
    end
    engine.config_write(REG_CONTROL, 24'd0);
    partner_sends(3, 0, 300);
    engine_sends(3, 0, 300);
    drain(20000);
    check_credits_settled("after repeated LGO_U");
  endtask

  // Control outputs in a four-state run from unknown state. Data outputs count only while their valid is high;
  // the retry store's entry and word numbers select at the top, so they count in every cycle.
  bit watch_unknowns = 0;
  bit unknown_seen[string];

  function automatic void report_unknown(input bit unknown, input string output_name);
    if (unknown && !unknown_seen.exists(output_name)) begin
      unknown_seen[output_name] = 1;
      fail($sformatf("%s is unknown after reset", output_name));
    end
  endfunction

  always @(negedge core_clk)
    if (watch_unknowns) begin
      report_unknown($isunknown(pipe_tx0_valid), "pipe_tx0_valid");
      report_unknown($isunknown(pipe_tx1_valid), "pipe_tx1_valid");
      report_unknown(pipe_tx0_valid === 1'b1 && $isunknown({pipe_tx0_data, pipe_tx0_header}), "pipe_tx0_data");
      report_unknown(pipe_tx1_valid === 1'b1 && $isunknown({pipe_tx1_data, pipe_tx1_header}), "pipe_tx1_data");
      report_unknown($isunknown(sb_lfps_send), "sb_lfps_send");
      report_unknown($isunknown(sb_power_down), "sb_power_down");
      report_unknown($isunknown(rx_word_valid), "rx_word_valid");
      report_unknown(rx_word_valid === 1'b1 && $isunknown({rx_word_data, rx_word_kind, rx_word_bytes, rx_word_error}),
                     "rx_word_data");
      report_unknown($isunknown(tx_word_ready), "tx_word_ready");
      report_unknown($isunknown(retry_write_valid), "retry_write_valid");
      report_unknown($isunknown({retry_write_entry, retry_write_word}), "retry_write_entry");
      report_unknown(retry_write_valid === 1'b1 && $isunknown(retry_write_data), "retry_write_data");
      report_unknown($isunknown(retry_read_valid), "retry_read_valid");
      report_unknown($isunknown(retry_read_entry), "retry_read_entry");
      report_unknown($isunknown(config_ack), "config_ack");
      report_unknown($isunknown(status_link_state), "status_link_state");
      report_unknown($isunknown(status_in_reset), "status_in_reset");
      report_unknown($isunknown(status_event), "status_event");
      report_unknown($isunknown(wake_stop_request), "wake_stop_request");
      report_unknown($isunknown(wake_clock_on), "wake_clock_on");
    end

  // Reset sequence from unknown state, then a few packets each way with no control output unknown. The
  // engine drives its data unknown while the matching valid is low. Only a four-state simulator can fail it.
  task automatic run_unknowns();
    wait_ref(16);
    watch_unknowns = 1;
    $display("%0.3f ns: watching the outputs for unknown values", $realtime);
    wait_link_up("after reset");
    configure_timers();
    engine.config_write(REG_CONTROL, 24'd0);
    for (int round = 0; round < 3; round++) begin
      partner_sends(3, -1, 600);
      engine_sends(3, -1, 600);
      drain(20000);
      wait_core(2000);
    end

    // Full load both ways, with a refused header and its replay
    feed_length_min = 0;
    feed_length_max = 1024;
    feeding = 1;
    wait_core(2000);
    phy.partner.corrupt_next_header = 1;
    wait_core(2000);
    feeding = 0;
    drain(20000);
    check_credits_settled("after the first packets");
    $display("%0.3f ns: %0d outputs went unknown", $realtime, unknown_seen.size());
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("cluster=%d", cluster));
    void'($value$plusargs("lane0_run_phase=%d", lane0_run_phase));
    void'($value$plusargs("lane1_run_phase=%d", lane1_run_phase));
    void'($value$plusargs("retry_latency=%d", retry_latency));
    random = new(seed);
    $display("port_link_tb: test %s, seed %0d", test, seed);
    self_test();
    phy.partner.lane1_skew = skew;
    phy.partner.lane1_phase_ps = phase_ps;
    phy.partner.rx_period_ps = int'(3200.0 / (1.0 + ppm * 1.0e-6));
    phy.partner.random = new(seed + 5);
    phy.partner.valid_cluster = cluster;
    if (lane1_run_phase >= 0) begin
      // Each lane takes its own runs, so the partner makes words one cycle in 33 short
      phy.partner.valid_cluster = 1;
      phy.lane_run_length = cluster;
      phy.lane0_run_phase = lane0_run_phase;
      phy.lane1_run_phase = lane1_run_phase;
    end
    if ($test$plusargs("strict_runs")) begin
      if (lane1_run_phase < 0)
        fail("+strict_runs needs the lanes' own runs (+lane1_run_phase)");
      phy.strict_runs = 1;
      phy.partner.valid_low_slot = -1;
    end
    void'($value$plusargs("idle_blocks=%d", phy.partner.warmup_blocks));
    if ($test$plusargs("exact_ppm"))
      phy.partner.rx_period_fs = int'(3.2e6 / (1.0 + ppm * 1.0e-6));
    phy.partner.trace = $test$plusargs("trace");
    $display("lane clocks %0d ps, lane 1 %0d ps and %0d words behind lane 0", phy.partner.rx_period_ps, phase_ps, skew);
    if (phy.partner.rx_period_fs > 0)
      $display("lane clocks %0d fs on average", phy.partner.rx_period_fs);
    if (phy.strict_runs)
      $display("each lane's valid low in its own runs only, lane 1 starting %0d valid cycles after lane 0", skew);
    if (phy.partner.warmup_blocks != 8)
      $display("device sends %0d idle data blocks after each link start", phy.partner.warmup_blocks);
    engine.unknown_idle_data = test == "unknowns";
    if (lane1_run_phase >= 0)
      $display("lane 0 runs its valid-low cycles at phase %0d, lane 1 at phase %0d of each period", lane0_run_phase,
               lane1_run_phase);
    engine.to_engine = phy.partner.to_dut;
    engine.from_engine = phy.partner.from_dut;
    apply_reset();
    case (test)
      "workload": run_workload();
      "retry": run_retry();
      "timers": run_timers();
      "crc": run_crc();
      "skp": run_skp();
      "skpend": run_skpend();
      "recovery": run_recovery();
      "tolerance": run_tolerance();
      "resets": run_resets();
      "power": run_power();
      "u1_work": run_u1_work();
      "lost_lau": run_lost_lau();
      "resume_u3": run_resume_u3();
      "inactivity": run_inactivity();
      "lost_credits": run_lost_credits();
      "double_lgo": run_double_lgo();
      "credit_replay": run_credit_replay();
      "lup_idle": run_lup_idle();
      "late_activity": run_late_activity();
      "held_answers": run_held_answers();
      "lgo_after_lxu": run_lgo_after_lxu();
      "unknowns": run_unknowns();
      default: fail($sformatf("unknown test %s", test));
    endcase
    phy.partner.to_dut.final_check();
    phy.partner.from_dut.final_check();
    if (port_probe_pkg::bound > 0)
      $display("%0.3f ns: %0d SKP decisions, %0d adds, %0d drops; deskew %0d alignments, %0d give-ups, %0d lost-SKPEND ends; reads started %0d and %0d times",
               $realtime, port_probe_pkg::skp_decisions, port_probe_pkg::skp_adds, port_probe_pkg::skp_drops,
               port_probe_pkg::deskew_aligns, port_probe_pkg::deskew_give_ups, port_probe_pkg::deskew_lost_ends,
               port_probe_pkg::restarts[0], port_probe_pkg::restarts[1]);
    $display("%0.3f ns: %0d packets to the host, %0d to the device", $realtime,
             phy.partner.to_dut.delivered_count, phy.partner.from_dut.delivered_count);
    finish_run();
  end

  // Watchdog, about twice each test's own length
  initial begin
    #1;
    watchdog_us = test == "skp" ? 150 : test == "timers" || test == "resets" || test == "power" ? 60
                : test == "skpend" ? 40 : test == "resume_u3" || test == "u1_work" || test == "lost_lau" ? 150
                : test == "inactivity" || test == "late_activity" || test == "lup_idle" || test == "credit_replay" ||
                  test == "recovery" || test == "tolerance" ? 80 : 30;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
    finish_run();
  end

endmodule
