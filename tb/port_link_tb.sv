// Port partition testbench

`timescale 1ns/1ps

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

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial
    forever begin
      #20.833;
      ref_clk = 1;
      #20.834;
      ref_clk = 0;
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
    .test_mode           (1'b0),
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
    check(phy.partner.local_free[0] == CLASS0_BUFFERS && phy.partner.local_free[1] == CLASS1_BUFFERS,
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
  endtask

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
    wait_core(70000);
    window_close(rx_pct, tx_pct);
    feeding = 0;
    $display("%0.3f ns: lanes at %0d ppm, about %0d words of drift in the window", $realtime, ppm,
             int'(70000.0 * ppm / 1.0e6 / 3.2));
    drain(30000);
    check_credits_settled("after SKP run");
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

    // Device wake from U2
    enter_u2("U2 before device wake");
    device_wake(wake_ns);
    $display("FIGURE wake_ns %0d", int'(wake_ns + 0.5));
    wait_state(STATE_U0, 20000, "device wake");
    partner_sends(3, 0, 1024);
    engine_sends(3, 0, 1024);
    drain(20000);
    check_credits_settled("after power states");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("cluster=%d", cluster));
    void'($value$plusargs("retry_latency=%d", retry_latency));
    random = new(seed);
    $display("port_link_tb: test %s, seed %0d", test, seed);
    self_test();
    phy.partner.lane1_skew = skew;
    phy.partner.lane1_phase_ps = phase_ps;
    phy.partner.rx_period_ps = int'(3200.0 / (1.0 + ppm * 1.0e-6));
    phy.partner.random = new(seed + 5);
    phy.partner.valid_cluster = cluster;
    phy.partner.trace = $test$plusargs("trace");
    $display("lane clocks %0d ps, lane 1 %0d ps and %0d words behind lane 0", phy.partner.rx_period_ps, phase_ps, skew);
    engine.to_engine = phy.partner.to_dut;
    engine.from_engine = phy.partner.from_dut;
    apply_reset();
    case (test)
      "workload": run_workload();
      "retry": run_retry();
      "timers": run_timers();
      "crc": run_crc();
      "skp": run_skp();
      "resets": run_resets();
      "power": run_power();
      default: fail($sformatf("unknown test %s", test));
    endcase
    phy.partner.to_dut.final_check();
    phy.partner.from_dut.final_check();
    $display("%0.3f ns: %0d packets to the host, %0d to the device", $realtime,
             phy.partner.to_dut.delivered_count, phy.partner.from_dut.delivered_count);
    finish_run();
  end

  // Watchdog, about twice each test's own length
  initial begin
    #1;
    watchdog_us = test == "skp" ? 150 : test == "timers" || test == "resets" || test == "power" ? 60 : 30;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
    finish_run();
  end

endmodule
