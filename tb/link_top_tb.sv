// Link layer top testbench

`timescale 1ns/1ps

module link_top_tb;

  import link_pkg::*;
  import partner_pkg::*;

  localparam int PORTS = 8;

  // Clocks and resets
  real  core_period_ns = 1.0;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic ref_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  logic ref_rst_n = 0;
  logic fabric_reset = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always #5.0 apb_clk = ~apb_clk;

  initial
    forever begin
      #20.833;
      ref_clk = 1;
      #20.834;
      ref_clk = 0;
    end

  // PIPE and sideband of each port
  logic        rx0_clk[PORTS];
  logic        rx1_clk[PORTS];
  logic        tx_clk[PORTS];
  logic [31:0] rx0_data[PORTS];
  logic [3:0]  rx0_header[PORTS];
  logic        rx0_valid[PORTS];
  logic [31:0] rx1_data[PORTS];
  logic [3:0]  rx1_header[PORTS];
  logic        rx1_valid[PORTS];
  logic [31:0] tx0_data[PORTS];
  logic [3:0]  tx0_header[PORTS];
  logic        tx0_valid[PORTS];
  logic [31:0] tx1_data[PORTS];
  logic [3:0]  tx1_header[PORTS];
  logic        tx1_valid[PORTS];
  logic        lfps_detect[PORTS];
  logic        phy_ready[PORTS];
  logic        lfps_send[PORTS];
  logic [1:0]  power_down[PORTS];

  // Fabric and APB
  logic         fab_rx_valid;
  logic         fab_rx_ready;
  logic [255:0] fab_rx_data;
  logic [2:0]   fab_rx_port;
  logic         fab_rx_header;
  logic         fab_rx_last;
  logic [4:0]   fab_rx_bytes;
  logic         fab_rx_error;
  logic         fab_tx_valid;
  logic         fab_tx_ready;
  logic [7:0]   fab_tx_port_ready;
  logic [255:0] fab_tx_data;
  logic [2:0]   fab_tx_port;
  logic         fab_tx_header;
  logic         fab_tx_last;
  logic [4:0]   fab_tx_bytes;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [35:0]  scan_out;

  link_top dut (
    .core_clk            (core_clk),
    .apb_clk             (apb_clk),
    .ref_clk             (ref_clk),
    .scan_clk            (scan_clk),
    .pipe0_rx0_clk     (rx0_clk[0]),
    .pipe0_rx1_clk     (rx1_clk[0]),
    .pipe0_tx_clk      (tx_clk[0]),
    .pipe1_rx0_clk     (rx0_clk[1]),
    .pipe1_rx1_clk     (rx1_clk[1]),
    .pipe1_tx_clk      (tx_clk[1]),
    .pipe2_rx0_clk     (rx0_clk[2]),
    .pipe2_rx1_clk     (rx1_clk[2]),
    .pipe2_tx_clk      (tx_clk[2]),
    .pipe3_rx0_clk     (rx0_clk[3]),
    .pipe3_rx1_clk     (rx1_clk[3]),
    .pipe3_tx_clk      (tx_clk[3]),
    .pipe4_rx0_clk     (rx0_clk[4]),
    .pipe4_rx1_clk     (rx1_clk[4]),
    .pipe4_tx_clk      (tx_clk[4]),
    .pipe5_rx0_clk     (rx0_clk[5]),
    .pipe5_rx1_clk     (rx1_clk[5]),
    .pipe5_tx_clk      (tx_clk[5]),
    .pipe6_rx0_clk     (rx0_clk[6]),
    .pipe6_rx1_clk     (rx1_clk[6]),
    .pipe6_tx_clk      (tx_clk[6]),
    .pipe7_rx0_clk     (rx0_clk[7]),
    .pipe7_rx1_clk     (rx1_clk[7]),
    .pipe7_tx_clk      (tx_clk[7]),
    .pipe0_rx0_data    (rx0_data[0]),
    .pipe0_rx0_header  (rx0_header[0]),
    .pipe0_rx0_valid   (rx0_valid[0]),
    .pipe0_rx1_data    (rx1_data[0]),
    .pipe0_rx1_header  (rx1_header[0]),
    .pipe0_rx1_valid   (rx1_valid[0]),
    .pipe0_tx0_data    (tx0_data[0]),
    .pipe0_tx0_header  (tx0_header[0]),
    .pipe0_tx0_valid   (tx0_valid[0]),
    .pipe0_tx1_data    (tx1_data[0]),
    .pipe0_tx1_header  (tx1_header[0]),
    .pipe0_tx1_valid   (tx1_valid[0]),
    .sb0_lfps_detect   (lfps_detect[0]),
    .sb0_phy_ready     (phy_ready[0]),
    .sb0_lfps_send     (lfps_send[0]),
    .sb0_power_down    (power_down[0]),
    .pipe1_rx0_data    (rx0_data[1]),
    .pipe1_rx0_header  (rx0_header[1]),
    .pipe1_rx0_valid   (rx0_valid[1]),
    .pipe1_rx1_data    (rx1_data[1]),
    .pipe1_rx1_header  (rx1_header[1]),
    .pipe1_rx1_valid   (rx1_valid[1]),
    .pipe1_tx0_data    (tx0_data[1]),
    .pipe1_tx0_header  (tx0_header[1]),
    .pipe1_tx0_valid   (tx0_valid[1]),
    .pipe1_tx1_data    (tx1_data[1]),
    .pipe1_tx1_header  (tx1_header[1]),
    .pipe1_tx1_valid   (tx1_valid[1]),
    .sb1_lfps_detect   (lfps_detect[1]),
    .sb1_phy_ready     (phy_ready[1]),
    .sb1_lfps_send     (lfps_send[1]),
    .sb1_power_down    (power_down[1]),
    .pipe2_rx0_data    (rx0_data[2]),
    .pipe2_rx0_header  (rx0_header[2]),
    .pipe2_rx0_valid   (rx0_valid[2]),
    .pipe2_rx1_data    (rx1_data[2]),
    .pipe2_rx1_header  (rx1_header[2]),
    .pipe2_rx1_valid   (rx1_valid[2]),
    .pipe2_tx0_data    (tx0_data[2]),
    .pipe2_tx0_header  (tx0_header[2]),
    .pipe2_tx0_valid   (tx0_valid[2]),
    .pipe2_tx1_data    (tx1_data[2]),
    .pipe2_tx1_header  (tx1_header[2]),
    .pipe2_tx1_valid   (tx1_valid[2]),
    .sb2_lfps_detect   (lfps_detect[2]),
    .sb2_phy_ready     (phy_ready[2]),
    .sb2_lfps_send     (lfps_send[2]),
    .sb2_power_down    (power_down[2]),
    .pipe3_rx0_data    (rx0_data[3]),
    .pipe3_rx0_header  (rx0_header[3]),
    .pipe3_rx0_valid   (rx0_valid[3]),
    .pipe3_rx1_data    (rx1_data[3]),
    .pipe3_rx1_header  (rx1_header[3]),
    .pipe3_rx1_valid   (rx1_valid[3]),
    .pipe3_tx0_data    (tx0_data[3]),
    .pipe3_tx0_header  (tx0_header[3]),
    .pipe3_tx0_valid   (tx0_valid[3]),
    .pipe3_tx1_data    (tx1_data[3]),
    .pipe3_tx1_header  (tx1_header[3]),
    .pipe3_tx1_valid   (tx1_valid[3]),
    .sb3_lfps_detect   (lfps_detect[3]),
    .sb3_phy_ready     (phy_ready[3]),
    .sb3_lfps_send     (lfps_send[3]),
    .sb3_power_down    (power_down[3]),
    .pipe4_rx0_data    (rx0_data[4]),
    .pipe4_rx0_header  (rx0_header[4]),
    .pipe4_rx0_valid   (rx0_valid[4]),
    .pipe4_rx1_data    (rx1_data[4]),
    .pipe4_rx1_header  (rx1_header[4]),
    .pipe4_rx1_valid   (rx1_valid[4]),
    .pipe4_tx0_data    (tx0_data[4]),
    .pipe4_tx0_header  (tx0_header[4]),
    .pipe4_tx0_valid   (tx0_valid[4]),
    .pipe4_tx1_data    (tx1_data[4]),
    .pipe4_tx1_header  (tx1_header[4]),
    .pipe4_tx1_valid   (tx1_valid[4]),
    .sb4_lfps_detect   (lfps_detect[4]),
    .sb4_phy_ready     (phy_ready[4]),
    .sb4_lfps_send     (lfps_send[4]),
    .sb4_power_down    (power_down[4]),
    .pipe5_rx0_data    (rx0_data[5]),
    .pipe5_rx0_header  (rx0_header[5]),
    .pipe5_rx0_valid   (rx0_valid[5]),
    .pipe5_rx1_data    (rx1_data[5]),
    .pipe5_rx1_header  (rx1_header[5]),
    .pipe5_rx1_valid   (rx1_valid[5]),
    .pipe5_tx0_data    (tx0_data[5]),
    .pipe5_tx0_header  (tx0_header[5]),
    .pipe5_tx0_valid   (tx0_valid[5]),
    .pipe5_tx1_data    (tx1_data[5]),
    .pipe5_tx1_header  (tx1_header[5]),
    .pipe5_tx1_valid   (tx1_valid[5]),
    .sb5_lfps_detect   (lfps_detect[5]),
    .sb5_phy_ready     (phy_ready[5]),
    .sb5_lfps_send     (lfps_send[5]),
    .sb5_power_down    (power_down[5]),
    .pipe6_rx0_data    (rx0_data[6]),
    .pipe6_rx0_header  (rx0_header[6]),
    .pipe6_rx0_valid   (rx0_valid[6]),
    .pipe6_rx1_data    (rx1_data[6]),
    .pipe6_rx1_header  (rx1_header[6]),
    .pipe6_rx1_valid   (rx1_valid[6]),
    .pipe6_tx0_data    (tx0_data[6]),
    .pipe6_tx0_header  (tx0_header[6]),
    .pipe6_tx0_valid   (tx0_valid[6]),
    .pipe6_tx1_data    (tx1_data[6]),
    .pipe6_tx1_header  (tx1_header[6]),
    .pipe6_tx1_valid   (tx1_valid[6]),
    .sb6_lfps_detect   (lfps_detect[6]),
    .sb6_phy_ready     (phy_ready[6]),
    .sb6_lfps_send     (lfps_send[6]),
    .sb6_power_down    (power_down[6]),
    .pipe7_rx0_data    (rx0_data[7]),
    .pipe7_rx0_header  (rx0_header[7]),
    .pipe7_rx0_valid   (rx0_valid[7]),
    .pipe7_rx1_data    (rx1_data[7]),
    .pipe7_rx1_header  (rx1_header[7]),
    .pipe7_rx1_valid   (rx1_valid[7]),
    .pipe7_tx0_data    (tx0_data[7]),
    .pipe7_tx0_header  (tx0_header[7]),
    .pipe7_tx0_valid   (tx0_valid[7]),
    .pipe7_tx1_data    (tx1_data[7]),
    .pipe7_tx1_header  (tx1_header[7]),
    .pipe7_tx1_valid   (tx1_valid[7]),
    .sb7_lfps_detect   (lfps_detect[7]),
    .sb7_phy_ready     (phy_ready[7]),
    .sb7_lfps_send     (lfps_send[7]),
    .sb7_power_down    (power_down[7]),
    .core_rst_n          (core_rst_n),
    .apb_rst_n           (apb_rst_n),
    .ref_rst_n           (ref_rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (36'd0),
    .scan_out            (scan_out),
    .fab_rx_valid        (fab_rx_valid),
    .fab_rx_ready        (fab_rx_ready),
    .fab_rx_data         (fab_rx_data),
    .fab_rx_port         (fab_rx_port),
    .fab_rx_header       (fab_rx_header),
    .fab_rx_last         (fab_rx_last),
    .fab_rx_bytes        (fab_rx_bytes),
    .fab_rx_error        (fab_rx_error),
    .fab_tx_valid        (fab_tx_valid),
    .fab_tx_ready        (fab_tx_ready),
    .fab_tx_port_ready   (fab_tx_port_ready),
    .fab_tx_data         (fab_tx_data),
    .fab_tx_port         (fab_tx_port),
    .fab_tx_header       (fab_tx_header),
    .fab_tx_last         (fab_tx_last),
    .fab_tx_bytes        (fab_tx_bytes),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq)
  );

  // PHY and device of each port
  usb_partner partners[PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    usb_port_model #(.PORT(p)) phy (
      .rx0_clk     (rx0_clk[p]),
      .rx1_clk     (rx1_clk[p]),
      .tx_clk      (tx_clk[p]),
      .rx0_data    (rx0_data[p]),
      .rx0_header  (rx0_header[p]),
      .rx0_valid   (rx0_valid[p]),
      .rx1_data    (rx1_data[p]),
      .rx1_header  (rx1_header[p]),
      .rx1_valid   (rx1_valid[p]),
      .tx0_data    (tx0_data[p]),
      .tx0_header  (tx0_header[p]),
      .tx0_valid   (tx0_valid[p]),
      .tx1_data    (tx1_data[p]),
      .tx1_header  (tx1_header[p]),
      .tx1_valid   (tx1_valid[p]),
      .ref_clk     (ref_clk),
      .lfps_detect (lfps_detect[p]),
      .phy_ready   (phy_ready[p]),
      .lfps_send   (lfps_send[p]),
      .power_down  (power_down[p])
    );

    initial partners[p] = phy.partner;
  end

  // SoC side
  soc_fabric_model fabric (
    .core_clk          (core_clk),
    .fabric_reset      (fabric_reset),
    .fab_rx_valid      (fab_rx_valid),
    .fab_rx_ready      (fab_rx_ready),
    .fab_rx_data       (fab_rx_data),
    .fab_rx_port       (fab_rx_port),
    .fab_rx_header     (fab_rx_header),
    .fab_rx_last       (fab_rx_last),
    .fab_rx_bytes      (fab_rx_bytes),
    .fab_rx_error      (fab_rx_error),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_ready      (fab_tx_ready),
    .fab_tx_port_ready (fab_tx_port_ready),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_port       (fab_tx_port),
    .fab_tx_header     (fab_tx_header),
    .fab_tx_last       (fab_tx_last),
    .fab_tx_bytes      (fab_tx_bytes)
  );

  apb_master_model apb (
    .apb_clk (apb_clk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CORE_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_SUMMARY = 12'h008;
  localparam logic [11:0] PORT_CONTROL = 12'h00;
  localparam logic [11:0] PORT_U1_LIMIT = 12'h04;
  localparam logic [11:0] PORT_U2_LIMIT = 12'h08;
  localparam logic [11:0] PORT_LFPS_LIMIT = 12'h0C;
  localparam logic [11:0] PORT_EXIT_LIMIT = 12'h10;
  localparam logic [11:0] PORT_LFPS_BURST = 12'h14;
  localparam logic [11:0] PORT_STATUS = 12'h18;
  localparam logic [11:0] PORT_HEADER_ERRORS = 12'h1C;
  localparam logic [11:0] PORT_PAYLOAD_ERRORS = 12'h20;
  localparam logic [11:0] PORT_COMMAND_ERRORS = 12'h24;
  localparam logic [11:0] PORT_RX_DROPS = 12'h28;
  localparam logic [11:0] PORT_TX_DISCARDS = 12'h2C;
  localparam logic [11:0] PORT_IRQ_STATUS = 12'h30;
  localparam logic [11:0] PORT_IRQ_ENABLE = 12'h34;
  localparam logic [31:0] CONTROL_LINK_RESET = 32'h1;
  localparam logic [31:0] CONTROL_U1 = 32'h2;
  localparam logic [31:0] CONTROL_U2 = 32'h4;
  localparam logic [31:0] CONTROL_RESUME = 32'h8;
  localparam logic [31:0] CONTROL_SUSPEND = 32'h10;
  localparam logic [31:0] IRQ_LINK_STATE = 32'h20;

  // Link states as reported
  localparam logic [2:0] STATE_RESET = 3'd0;
  localparam logic [2:0] STATE_U0 = 3'd1;
  localparam logic [2:0] STATE_U1 = 3'd2;
  localparam logic [2:0] STATE_U2 = 3'd3;
  localparam logic [2:0] STATE_U3 = 3'd4;

  // Run settings
  string       test = "workload";
  int unsigned seed = 1;
  int          watchdog_us = 200;
  link_random  random;
  int unsigned next_id = 1;
  bit [7:0]    feeding = 0;
  int          feed_length_min = 1017;
  int          feed_length_max = 1024;
  int          warmup_cycles = 2000;
  int          window_cycles = 5000;

  function automatic logic [11:0] port_address(input int port, input logic [11:0] offset);
    return 12'h100 + 12'(port) * 12'h40 + offset;
  endfunction

  task automatic port_write(input int port, input logic [11:0] offset, input logic [31:0] value);
    apb.write_ok(port_address(port, offset), value);
  endtask

  task automatic port_read(input int port, input logic [11:0] offset, output logic [31:0] value);
    apb.read_ok(port_address(port, offset), value);
  endtask

  function automatic link_packet new_packet(input int port, input bit to_host, input int length);
    link_packet packet;
    packet = new({to_host, 3'(port), 28'(next_id)}, length < 0 ? TYPE_TP : TYPE_DPH, length < 0 ? 0 : length);
    next_id++;
    return packet;
  endfunction

  // Traffic each way; a length below zero makes a header-only packet
  task automatic partner_sends(input int port, input int count, input int length_min, input int length_max);
    for (int i = 0; i < count; i++)
      partners[port].send(new_packet(port, 1, int'(random.range(length_min + 1, length_max + 1)) - 1));
  endtask

  task automatic fabric_sends(input int port, input int count, input int length_min, input int length_max);
    for (int i = 0; i < count; i++)
      fabric.send(port, new_packet(port, 0, int'(random.range(length_min + 1, length_max + 1)) - 1));
  endtask

  task automatic all_send(input int count, input int length_min, input int length_max);
    for (int p = 0; p < PORTS; p++) begin
      partner_sends(p, count, length_min, length_max);
      fabric_sends(p, count, length_min, length_max);
    end
  endtask

  // Keep the ports in feeding busy both ways
  initial
    forever begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (feeding[p]) begin
          if (partners[p].send_queue.size() < 3)
            partner_sends(p, 1, feed_length_min, feed_length_max);
          if (fabric.pending(p) < 3)
            fabric_sends(p, 1, feed_length_min, feed_length_max);
        end
    end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ref(input int cycles);
    repeat (cycles) @(posedge ref_clk);
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      count += partners[p].to_dut.outstanding() + partners[p].from_dut.outstanding();
    return count;
  endfunction

  // Wait until every packet that must arrive has arrived
  task automatic drain(input int limit_cycles);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < limit_cycles) begin
      wait_core(32);
      waited += 32;
    end
    if (waited >= limit_cycles)
      for (int p = 0; p < PORTS; p++)
        if (partners[p].to_dut.outstanding() + partners[p].from_dut.outstanding() > 0)
          fail($sformatf("port %0d did not drain: %0d to the host and %0d to the device outstanding", p,
                         partners[p].to_dut.outstanding(), partners[p].from_dut.outstanding()));
  endtask

  // Credits each side holds once the link is quiet
  task automatic check_credits_settled(input int port, input string when);
    check(partners[port].remote_credit[0] == CLASS0_BUFFERS && partners[port].remote_credit[1] == CLASS1_BUFFERS,
          $sformatf("%s: port %0d device holds %0d class 0 and %0d class 1 credits, expected %0d and %0d", when,
                    port, partners[port].remote_credit[0], partners[port].remote_credit[1], CLASS0_BUFFERS,
                    CLASS1_BUFFERS));
    check(partners[port].local_free[0] == CLASS0_BUFFERS && partners[port].local_free[1] == CLASS1_BUFFERS,
          $sformatf("%s: port %0d device buffers still in use", when, port));
  endtask

  task automatic check_all_settled(input string when);
    wait_core(600);
    for (int p = 0; p < PORTS; p++)
      check_credits_settled(p, when);
  endtask

  task automatic read_state(input int port, output logic [2:0] state, output logic [31:0] status);
    port_read(port, PORT_STATUS, status);
    state = status[2:0];
  endtask

  task automatic wait_state(input int port, input logic [2:0] state, input int limit_ns, input string what);
    logic [2:0] now;
    logic [31:0] status;
    realtime started;
    started = $realtime;
    do
      read_state(port, now, status);
    while (now !== state && $realtime - started < limit_ns);
    if (now !== state)
      fail($sformatf("%s: port %0d in link state %0d, expected %0d", what, port, now, state));
  endtask

  // Link up on every port listed, with the device holding the port's credits
  task automatic wait_links_up(input bit [7:0] ports, input string what);
    logic [2:0] state;
    logic [31:0] status;
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        wait_state(p, STATE_U0, 40000, what);
        while (partners[p].remote_credit[0] == 0 && partners[p].remote_credit[1] == 0)
          wait_core(16);
      end
    $display("%0.3f ns: %s, links up", $realtime, what);
  endtask

  task automatic configure_port(input int port);
    port_write(port, PORT_U1_LIMIT, 32'd6);
    port_write(port, PORT_U2_LIMIT, 32'd6);
    port_write(port, PORT_LFPS_LIMIT, 32'd40);
    port_write(port, PORT_EXIT_LIMIT, 32'd80);
    port_write(port, PORT_LFPS_BURST, 32'd3);
  endtask

  task automatic apply_reset();
    logic [31:0] value;
    core_rst_n = 0;
    apb_rst_n = 0;
    ref_rst_n = 0;
    fabric_reset = 1;
    wait_ref(4);
    fabric.enabled = 1;
    for (int p = 0; p < PORTS; p++)
      partners[p].phy_enabled = 1;
    wait_ref(2);
    @(posedge core_clk);
    core_rst_n <= 1;
    apb_rst_n <= 1;
    ref_rst_n <= 1;
    fabric_reset <= 0;
    $display("%0.3f ns: resets released", $realtime);
    do
      apb.read_ok(REG_CORE_STATUS, value);
    while (value[0] !== 1'b1);
    apb.read_ok(REG_ID, value);
    check(value == 32'h494C_0100, $sformatf("ID reads %08h", value));
  endtask

  // Line rate over a window on every port, both directions
  longint window_rx_busy[PORTS];
  longint window_rx_idle[PORTS];
  longint window_tx_busy[PORTS];
  longint window_tx_idle[PORTS];

  task automatic window_open();
    for (int p = 0; p < PORTS; p++) begin
      window_rx_busy[p] = partners[p].out.busy_bytes;
      window_rx_idle[p] = partners[p].out.idle_bytes;
      window_tx_busy[p] = partners[p].parser.busy_bytes;
      window_tx_idle[p] = partners[p].parser.idle_bytes;
    end
  endtask

  function automatic real share(input longint busy, input longint idle);
    return busy + idle > 0 ? 100.0 * busy / (busy + idle) : 0.0;
  endfunction

  task automatic window_close(input bit [7:0] ports, output real lowest);
    real rx_pct;
    real tx_pct;
    lowest = 100.0;
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        rx_pct = share(partners[p].out.busy_bytes - window_rx_busy[p], partners[p].out.idle_bytes - window_rx_idle[p]);
        tx_pct = share(partners[p].parser.busy_bytes - window_tx_busy[p],
                       partners[p].parser.idle_bytes - window_tx_idle[p]);
        $display("%0.3f ns: port %0d line rate %0.2f%% to the host, %0.2f%% to the device", $realtime, p, rx_pct,
                 tx_pct);
        if (rx_pct < lowest)
          lowest = rx_pct;
        if (tx_pct < lowest)
          lowest = tx_pct;
      end
  endtask

  // Every port into U2 by its inactivity timers
  task automatic all_into_u2(input bit [7:0] ports, input string what);
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        port_write(p, PORT_CONTROL, CONTROL_U1 | CONTROL_U2);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        logic [2:0] state;
        logic [31:0] status;
        wait_state(p, STATE_U2, 20000, what);
        read_state(p, state, status);
        check(status[4] === 1'b0, $sformatf("%s: port %0d core clock still running in U2", what, p));
        check(partners[p].power_state == 2, $sformatf("%s: port %0d PHY in P%0d", what, p, partners[p].power_state));
      end
    $display("%0.3f ns: %s, ports in U2", $realtime, what);
  endtask

  // Device wake by LFPS, timed to the port's first link state report
  task automatic device_wake(input int port, output real wake_ns);
    realtime started;
    port_write(port, PORT_IRQ_STATUS, 32'hFF);
    port_write(port, PORT_IRQ_ENABLE, IRQ_LINK_STATE);
    check(apb_irq === 1'b0, $sformatf("interrupt pending before port %0d wakes", port));
    partners[port].wake_requested = 1;
    while (partners[port].wake_requested)
      @(posedge ref_clk);
    started = partners[port].wake_started_at;
    fork
      wait (apb_irq === 1'b1);
      #(2000.0);
    join_any
    disable fork;
    wake_ns = $realtime - started;
    check(apb_irq === 1'b1, $sformatf("port %0d reported no link state change after LFPS", port));
    $display("%0.3f ns: port %0d running %0.1f ns after the LFPS report", $realtime, port, wake_ns);
    check(wake_ns <= 500.0, $sformatf("port %0d wake took %0.1f ns, the specification's limit is 500 ns", port,
                                      wake_ns));
    port_write(port, PORT_IRQ_ENABLE, 32'd0);
    port_write(port, PORT_IRQ_STATUS, 32'hFF);
  endtask

  // Workload: all ports at line rate both ways, then U2 and wake
  task automatic run_workload();
    real lowest;
    real wake_ns;
    real worst_wake;
    wait_links_up(8'hFF, "after reset");
    for (int p = 0; p < PORTS; p++)
      configure_port(p);
    feeding = 8'hFF;
    wait_core(warmup_cycles);
    $display("FIGURE load_start_ns %0d", int'($realtime));
    window_open();
    wait_core(window_cycles);
    window_close(8'hFF, lowest);
    $display("FIGURE load_end_ns %0d", int'($realtime));
    feeding = 0;
    $display("FIGURE line_rate_pct %0.2f", lowest);
    check(lowest >= 99.5, $sformatf("lowest line rate %0.2f%%, below 99.5%%", lowest));
    drain(30000);
    check_all_settled("after the workload");

    all_into_u2(8'hFF, "idle");
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_core(2000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    worst_wake = 0;
    for (int p = 0; p < PORTS; p++) begin
      device_wake(p, wake_ns);
      if (wake_ns > worst_wake)
        worst_wake = wake_ns;
    end
    $display("FIGURE wake_ns %0d", int'(worst_wake + 0.5));

    // The short limits send idle ports back to U2; traffic wakes them again
    for (int p = 0; p < PORTS; p++)
      port_write(p, PORT_CONTROL, 32'd0);
    all_send(3, 0, 1024);
    drain(30000);
    check_all_settled("after wake");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("warmup_cycles=%d", warmup_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    random = new(seed);
    $display("link_top_tb: test %s, seed %0d", test, seed);
    self_test();
    wait (partners[PORTS - 1] != null);
    for (int p = 0; p < PORTS; p++) begin
      partners[p].random = new(seed * 8 + p);
      fabric.to_soc[p] = partners[p].to_dut;
      fabric.from_soc[p] = partners[p].from_dut;
    end
    apply_reset();
    case (test)
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test));
    endcase
    for (int p = 0; p < PORTS; p++) begin
      partners[p].to_dut.final_check();
      partners[p].from_dut.final_check();
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
    finish_run();
  end

endmodule
