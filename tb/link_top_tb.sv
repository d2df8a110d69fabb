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

  // Run the scan clock in functional mode too: with test_mode low it must reach no register
  initial begin
    #2.5;
    forever #5.0 scan_clk = ~scan_clk;
  end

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
    .preset_n(apb_rst_n),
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
  localparam logic [11:0] PORT_RETRY_LATENCY = 12'h3C;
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
  int          feed_tx_length_min = -2;
  int          feed_tx_length_max = -2;
  int          warmup_cycles = 2000;
  int          window_cycles = 5000;
  int          pool_load_cycles = 12000;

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

  // Beats for a port in link reset are discarded, so the SoC's packets of that time may be lost;
  // the device sees the link down and up a few cycles apart from the top, hence the margin
  initial begin
    int starts[PORTS];
    wait (partners[PORTS - 1] != null);
    forever begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        fabric.lossy[p] = partners[p].phy_enabled && !partners[p].tx_enabled;
        if (partners[p].link_starts != starts[p]) begin
          starts[p] = partners[p].link_starts;
          fabric.lossy_until[p] = $realtime + 300.0;
        end
      end
    end
  end

  // Transmit beats accepted for each port, and the cycles in which its ready bit fell and rose
  typedef struct {
    longint cycle;
    bit     header;
  } accepted_beat;

  longint       core_cycle = 0;
  accepted_beat accepted[PORTS][$];
  longint       ready_fell_at[PORTS];
  longint       ready_rose_at[PORTS];
  logic [7:0]   ready_before = 8'hFF;

  always @(posedge core_clk) begin
    core_cycle++;
    if (fab_tx_valid === 1'b1 && fab_tx_ready === 1'b1)
      accepted[fab_tx_port].push_back('{core_cycle, fab_tx_header === 1'b1});
    for (int p = 0; p < PORTS; p++) begin
      if (ready_before[p] === 1'b1 && fab_tx_port_ready[p] !== 1'b1)
        ready_fell_at[p] = core_cycle;
      if (ready_before[p] !== 1'b1 && fab_tx_port_ready[p] === 1'b1)
        ready_rose_at[p] = core_cycle;
    end
    ready_before = fab_tx_port_ready;
  end

  // Packets and LUP that each device receives, by core cycle
  longint last_packet_at[PORTS];
  longint lup_at[PORTS][$];

  initial begin
    int packets[PORTS];
    int lups[PORTS];
    wait (partners[PORTS - 1] != null);
    forever begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (partners[p].from_dut.delivered_count != packets[p]) begin
          packets[p] = partners[p].from_dut.delivered_count;
          last_packet_at[p] = core_cycle;
        end
        if (partners[p].lup_received != lups[p]) begin
          lups[p] = partners[p].lup_received;
          lup_at[p].push_back(core_cycle);
        end
      end
    end
  end

  // Keep the ports in feeding busy both ways
  initial
    forever begin
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (feeding[p]) begin
          if (partners[p].send_queue.size() < 3)
            partner_sends(p, 1, feed_length_min, feed_length_max);
          if (fabric.pending(p) < 3 && feed_tx_length_min > -2)
            fabric_sends(p, 1, feed_tx_length_min, feed_tx_length_max);
          else if (fabric.pending(p) < 3)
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

  task automatic drain_port(input int port, input int limit_cycles);
    int waited;
    waited = 0;
    while (partners[port].to_dut.outstanding() + partners[port].from_dut.outstanding() > 0 && waited < limit_cycles) begin
      wait_core(32);
      waited += 32;
    end
    check(waited < limit_cycles, $sformatf("port %0d did not drain", port));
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
    do
      apb.read_ok(REG_CORE_STATUS, status);
    while (status[0] !== 1'b1);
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
    port_write(port, PORT_U2_LIMIT, 32'd10);
    port_write(port, PORT_LFPS_LIMIT, 32'd40);
    port_write(port, PORT_EXIT_LIMIT, 32'd80);
    port_write(port, PORT_LFPS_BURST, 32'd3);
  endtask

  // A measured time in reference cycles against its limit, allowing for the synchronizers
  function automatic void check_timer(input int measured, input int limit, input string what);
    check(measured >= limit && measured <= limit + 3,
          $sformatf("%s took %0d reference cycles, the limit is %0d", what, measured, limit));
  endfunction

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
  task automatic all_into_u2(input bit [7:0] ports, input string what, input bit [7:0] clock_may_run = 0);
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        port_write(p, PORT_CONTROL, CONTROL_U1 | CONTROL_U2);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        logic [2:0] state;
        logic [31:0] status;
        wait_state(p, STATE_U2, 20000, what);
        read_state(p, state, status);
        for (int i = 0; i < 10 && status[4] === 1'b1; i++)
          read_state(p, state, status);
        if (clock_may_run[p] && status[4] === 1'b1)
          $display("%0.3f ns: %s: port %0d core clock runs in U2 while it holds received packets", $realtime,
                   what, p);
        else
          check(status[4] === 1'b0, $sformatf("%s: port %0d core clock still running in U2", what, p));
        check(partners[p].power_state == 2, $sformatf("%s: port %0d PHY in P%0d", what, p, partners[p].power_state));
        wait_ref(2);
        check_timer(partners[p].u1_to_u2_cycles, 10, $sformatf("port %0d U1 to U2", p));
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
    wait_ref(8);
    check_timer(partners[port].last_lfps_cycles, 3, $sformatf("port %0d answering LFPS burst", port));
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

  task automatic check_counter(input int port, input logic [11:0] offset, input int expected, input string what);
    logic [31:0] value;
    port_read(port, offset, value);
    check(value[15:0] == expected, $sformatf("port %0d %s counter reads %0d, expected %0d", port, what, value[15:0],
                                             expected));
  endtask

  // Check every port's retry latency; a port without a replay reads 0
  task automatic check_retry_latency(input bit [7:0] replayed, input string when, output int worst);
    logic [31:0] value;
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_read(p, PORT_RETRY_LATENCY, value);
      if (replayed[p]) begin
        check(value >= 4 && value <= 63, $sformatf("%s: port %0d retry latency reads %08h, expected 4 to 63", when,
                                                   p, value));
        if (int'(value) > worst)
          worst = int'(value);
      end else
        check(value == 0, $sformatf("%s: port %0d retry latency reads %08h without a replay", when, p, value));
    end
  endtask

  // Clear a port's retry latency and read it back
  task automatic clear_retry_latency(input int port, input logic [31:0] value, input string when);
    logic [31:0] latency;
    port_write(port, PORT_RETRY_LATENCY, value);
    port_read(port, PORT_RETRY_LATENCY, latency);
    check(latency == 0, $sformatf("%s: port %0d retry latency reads %08h after a write of %08h", when, port, latency,
                                  value));
  endtask

  // Retry: the store's latency without contention, then every port replaying at once
  task automatic run_retry();
    int lbad;
    int alone;
    int worst;

    // Read the reset value before any link is up
    check_retry_latency(8'h00, "after reset", worst);
    wait_links_up(8'hFF, "after reset");

    // One port alone: the gap between LRTY and the replay bounds the store's latency, and the
    // port's retry latency register times each read at the partition's pins
    clear_retry_latency(3, 32'hFFFF_FFFF, "before the replays of port 3");
    for (int round = 0; round < 4; round++) begin
      fabric_sends(3, 6, -1, 40);
      wait_core(30 + round * 5);
      partners[3].corrupt_next_header = 1;
      drain(20000);
    end
    $display("%0.3f ns: port 3 alone: replay gap %0d idle bytes, at most %0d with the store at its limit", $realtime,
             partners[3].worst_replay_gap, RETRY_GAP_LIMIT_BYTES);
    check(partners[3].worst_replay_gap <= RETRY_GAP_LIMIT_BYTES,
          $sformatf("replay gap %0d bytes: the retry header returns later than 7 cycles", partners[3].worst_replay_gap));
    check(partners[3].lrty_received == 4, $sformatf("port 3 sent %0d LRTY for 4 LBAD", partners[3].lrty_received));
    for (int p = 0; p < PORTS; p++)
      if (p != 3)
        check(partners[p].lrty_received == 0 && partners[p].from_dut.delivered_count == 0 &&
              partners[p].to_dut.delivered_count == 0, $sformatf("port %0d carried traffic while port 3 replayed", p));
    check_retry_latency(8'h08, "port 3 alone", alone);
    $display("%0.3f ns: port 3 alone: retry header taken %0d core cycles after the read, at most 7", $realtime,
             alone);
    $display("FIGURE retry_return_cycles %0d", alone);
    check(alone != 0 && alone <= 7, $sformatf("port 3 alone: retry latency %0d core cycles, the goal is 7", alone));

    // Clear it with a different value
    clear_retry_latency(3, 32'h0000_0005, "after the replays of port 3");

    // Every port replays at once, in both directions
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        link_packet packet;
        fabric_sends(p, 5, -1, 300);
        packet = new_packet(p, 1, round == 1 ? 700 : -1);
        if (round == 2)
          packet.corrupt_lcw = 1;
        else
          packet.corrupt_crc16 = 1;
        partners[p].send(packet);
        partner_sends(p, 3, -1, 200);
      end
      wait_core(40);
      for (int p = 0; p < PORTS; p++)
        partners[p].corrupt_next_header = 1;
      drain(30000);
    end
    check_retry_latency(8'hFF, "every port replaying", worst);
    $display("%0.3f ns: every port replaying: longest retry latency %0d core cycles", $realtime, worst);
    for (int p = 0; p < PORTS; p++)
      clear_retry_latency(p, 32'd0, "after every port replayed");

    // A header lost on the wire and a replay of delivered headers
    partners[5].drop_next_header = 1;
    partner_sends(5, 4, -1, 300);
    partners[6].force_replay(3);
    drain(30000);
    check(partners[6].repeated_lgood >= 3, "port 6 did not answer the duplicates");
    check_retry_latency(8'h00, "after the device's replays", worst);
    for (int p = 0; p < PORTS; p++) begin
      check(partners[p].lbad_received == (p == 5 ? 4 : 3), $sformatf("port %0d sent %0d LBAD", p,
                                                                     partners[p].lbad_received));
      check_counter(p, PORT_HEADER_ERRORS, p == 5 ? 4 : 3, "header error");
    end
    check_all_settled("after retries");
  endtask

  // Lost link commands on different ports at once, recovered by the ports' timers
  task automatic run_timers();
    int lrty[PORTS];
    wait_links_up(8'hFF, "after reset");
    port_write(1, PORT_LFPS_BURST, 32'd3);

    // Port 1 loses both class 1 LCRD of its advertisement
    partners[1].corrupt_code = LC_LCRD;
    partners[1].corrupt_class = 1;
    partners[1].corrupt_mask = 2'b11;
    partners[1].corrupt_armed = 2;
    port_write(1, PORT_CONTROL, CONTROL_LINK_RESET);
    wait_core(100);
    port_write(1, PORT_CONTROL, 32'd0);
    wait_links_up(8'h02, "port 1 after link reset");
    for (int p = 0; p < PORTS; p++)
      lrty[p] = partners[p].lrty_received;
    fabric_sends(1, 1, 500, 500);

    // Port 0 loses an LGOOD, port 2 its LBAD, port 4 the port's LRTY
    partners[0].corrupt_code = LC_LGOOD;
    partners[0].corrupt_mask = 2'b11;
    partners[0].corrupt_armed = 1;
    fabric_sends(0, 6, -1, 100);
    partners[2].corrupt_code = LC_LBAD;
    partners[2].corrupt_mask = 2'b11;
    partners[2].corrupt_armed = 1;
    partners[2].corrupt_next_header = 1;
    fabric_sends(2, 4, -1, 100);
    partners[4].ignore_code = LC_LRTY;
    partners[4].ignore_armed = 1;
    partners[4].corrupt_next_header = 1;
    fabric_sends(4, 4, -1, 100);

    // Port 6 loses LCRD in traffic; port 7 replays across the sequence wrap
    partners[6].corrupt_code = LC_LCRD;
    partners[6].corrupt_mask = 2'b11;
    partners[6].corrupt_armed = 3;
    fabric_sends(6, 14, -1, -1);
    fabric_sends(7, 7, -1, 60);
    wait_core(200);
    partners[7].corrupt_next_header = 1;
    wait_core(6500);
    for (int p = 0; p < 5; p++)
      if (p != 3)
        check(partners[p].lrty_received > lrty[p], $sformatf("port %0d: no replay by its timer", p));
    check(partners[6].timed_replays == 0, "port 6: a timer expired after LCRD were lost in traffic");
    drain(30000);
    check_all_settled("after lost link commands");
  endtask

  // CRC errors of every kind, one kind a port, read back from the counters
  task automatic run_crc();
    link_packet packet;
    wait_links_up(8'hFF, "after reset");
    for (int p = 0; p < PORTS; p++)
      port_write(p, PORT_IRQ_ENABLE, 32'h07);
    feed_length_min = 100;
    feed_length_max = 1024;
    feeding = 8'hFF;
    wait_core(500);
    packet = new_packet(0, 1, 333);
    packet.corrupt_crc16 = 1;
    partners[0].send(packet);
    packet = new_packet(1, 1, -1);
    packet.corrupt_lcw = 1;
    partners[1].send(packet);
    packet = new_packet(2, 1, 1024);
    packet.corrupt_crc32 = 1;
    partners[2].send(packet);
    packet = new_packet(3, 1, 7);
    packet.corrupt_crc32 = 1;
    partners[3].send(packet);
    partners[4].corrupt_code = LC_LGOOD;
    partners[4].corrupt_mask = 2'b01;
    partners[4].corrupt_armed = 2;
    partners[5].corrupt_code = LC_LCRD;
    partners[5].corrupt_mask = 2'b10;
    partners[5].corrupt_armed = 2;
    partners[6].queue_command(make_command(LC_LUP, 3'd0), 2'b11);
    wait_core(1500);
    feeding = 0;
    drain(30000);
    check(apb_irq === 1'b1, "no interrupt for the CRC errors");
    begin
      logic [31:0] value;
      apb.read_ok(REG_IRQ_SUMMARY, value);
      check(value == 32'h4F, $sformatf("IRQ_SUMMARY reads %02h with ports 0 to 3 and 6 pending", value));
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] value;
      check_counter(p, PORT_HEADER_ERRORS, p < 2 ? 1 : 0, "header error");
      check_counter(p, PORT_PAYLOAD_ERRORS, p == 2 || p == 3 ? 1 : 0, "payload error");
      check_counter(p, PORT_COMMAND_ERRORS, p == 6 ? 1 : 0, "link command error");
      port_read(p, PORT_IRQ_STATUS, value);
      check(value[2:0] == (p < 2 ? 3'b001 : p < 4 ? 3'b010 : p == 6 ? 3'b100 : 3'b000),
            $sformatf("port %0d interrupt status %02h", p, value));
      port_write(p, PORT_HEADER_ERRORS, 32'd0);
      port_write(p, PORT_COMMAND_ERRORS, 32'd0);
      port_write(p, PORT_IRQ_STATUS, 32'hFF);
      check_counter(p, PORT_HEADER_ERRORS, 0, "cleared header error");
      check_counter(p, PORT_COMMAND_ERRORS, 0, "cleared link command error");
    end
    wait_core(20);
    check(apb_irq === 1'b0, "interrupt still pending after the status was cleared");
    begin
      logic [31:0] value;
      apb.read_ok(REG_IRQ_SUMMARY, value);
      check(value == 0, $sformatf("IRQ_SUMMARY reads %02h after the status was cleared", value));
    end

    // Addresses outside the map fail and read 0; writes to read-only registers are ignored
    begin
      logic [31:0] value;
      bit error;
      apb.read(12'h00C, value, error);
      check(error && value == 0, "global address 0x00C answered");
      apb.read(port_address(2, 12'h38), value, error);
      check(error && value == 0, "port address 0x38 answered");
      apb.read(12'h400, value, error);
      check(error && value == 0, "address 0x400 answered");
      apb.write(REG_ID, 32'h0, error);
      check(!error, "a write to ID failed");
      apb.read_ok(REG_ID, value);
      check(value == 32'h494C_0100, "ID changed by a write");
      apb.write(port_address(2, PORT_STATUS), 32'h0, error);
      check(!error, "a write to PORT_STATUS failed");
    end

    // One bad copy of each LGOOD, first copies then second copies, at every byte offset: the
    // short payloads move each device's stream through all four offsets, and no command is lost
    for (int copy = 0; copy < 2; copy++) begin
      for (int p = 0; p < PORTS; p++) begin
        partners[p].corrupt_code = LC_LGOOD;
        partners[p].corrupt_mask = copy ? 2'b10 : 2'b01;
        partners[p].corrupt_armed = 12;
        fabric_sends(p, 12, -1, -1);
        partner_sends(p, 12, 1, 15);
      end
      drain(30000);
    end
    for (int p = 0; p < PORTS; p++) begin
      check_counter(p, PORT_COMMAND_ERRORS, 0, "link command error after single bad copies");
      check_counter(p, PORT_HEADER_ERRORS, 0, "header error after single bad command copies");
      check(partners[p].corrupt_armed == 0, $sformatf("port %0d sent too few headers to corrupt 12 LGOOD", p));
    end

    // Payloads that a framing error cuts short, by a broken DPPEND: each is delivered up to its last
    // whole line with the error flag, or as its header beat alone. The 96 and 1,024 bytes of ports 3
    // and 4 are whole lines, which arrive a line short.
    begin
      string lengths;
      lengths = "";
      for (int p = 0; p < PORTS; p++) begin
        link_packet packet;
        int length;
        partner_sends(p, 1, 0, 200);
        length = p == 0 ? 20 : p == 1 ? 100 : p == 2 ? 1000 : p == 3 ? 96 : p == 4 ? 1024
                                                                                  : int'(random.range(1, 1025));
        packet = new_packet(p, 1, length);
        packet.corrupt_dppend = 1;
        partners[p].send(packet);
        partner_sends(p, 2, -1, 300);
        lengths = {lengths, p == 0 ? "" : ", ", $sformatf("%0d", length)};
      end
      drain(30000);
      $display("%0.3f ns: aborted payloads of %s bytes delivered", $realtime, lengths);
    end

    // A single bad block header on an idle link keeps lock and the link
    begin
      int starts;
      starts = partners[7].link_starts;
      partners[7].bad_block_headers = 1;
      wait_core(500);
      check(partners[7].link_starts == starts, "a single bad block header restarted port 7's link");
      partner_sends(7, 3, 0, 500);
      drain(30000);
    end
    check(partners[4].corrupt_armed == 0 && partners[5].corrupt_armed == 0, "too few link commands to corrupt");
    check_all_settled("after CRC errors");
  endtask

  // SKP with ports at both lane-clock offsets, lane skew and bunched valid gaps
  task automatic run_skp();
    real lowest;
    wait_links_up(8'hFF, "after reset");
    feeding = 8'hFF;
    wait_core(1000);
    window_open();
    wait_core(9000);
    window_close(8'hFF, lowest);
    feeding = 0;
    drain(30000);
    check_all_settled("after SKP run");
  endtask

  // Core reset in mid-traffic and in U2, with accesses during and right after it
  task automatic run_core_reset();
    logic [31:0] value;
    bit error;
    wait_links_up(8'hFF, "after reset");
    feed_length_min = 0;
    feed_length_max = 1024;
    feeding = 8'hFF;
    wait_core(1500);

    // Core reset asserts while a core-side access waits; accesses during it fail
    $display("%0.3f ns: core reset in mid-traffic, with an access waiting for the core", $realtime);
    for (int p = 0; p < PORTS; p++)
      fabric.allow_cut[p] = 1;
    fork
      apb.write(port_address(3, PORT_U1_LIMIT), 32'd9, error);
      begin
        repeat (2) @(posedge apb_clk);
        core_rst_n <= 0;
      end
    join
    check(error, "a core-side write waiting at the core reset completed without an error");
    wait_core(30);
    for (int p = 0; p < PORTS; p++)
      fabric.drop_partial(p);
    apb.read(port_address(4, PORT_STATUS), value, error);
    check(error, "PORT_STATUS read during core reset completed without an error");
    apb.write(port_address(4, PORT_U1_LIMIT), 32'd9, error);
    check(error, "U1_LIMIT write during core reset completed without an error");
    apb.read_ok(REG_CORE_STATUS, value);
    check(value[0] === 1'b0, "CORE_STATUS shows the core out of reset during core reset");
    @(posedge apb_clk);
    core_rst_n <= 1;
    apb.write(port_address(4, PORT_U1_LIMIT), 32'd6, error);
    apb.read_ok(REG_CORE_STATUS, value);
    check(value[0] === 1'b1, "CORE_STATUS still shows core reset more than three APB cycles after its release");
    port_write(5, PORT_U2_LIMIT, 32'd10);
    port_read(5, PORT_U2_LIMIT, value);
    check(value == 32'd10, $sformatf("U2_LIMIT written while the reset values go out reads %0d", value));
    port_read(4, PORT_U1_LIMIT, value);
    check(value == (error ? 32'h300 : 32'd6), $sformatf("U1_LIMIT reads %0d after a write %s", value,
                                                        error ? "that failed" : "that completed"));
    wait_links_up(8'hFF, "after core reset");
    for (int p = 0; p < PORTS; p++)
      fabric.allow_cut[p] = 0;
    wait_core(1500);
    feeding = 0;
    drain(30000);
    check_all_settled("after core reset in traffic");

    // Port 5 sleeps in U2 while the others carry traffic, then core reset
    configure_port(5);
    port_write(5, PORT_CONTROL, CONTROL_U1 | CONTROL_U2);
    wait_state(5, STATE_U2, 20000, "port 5 into U2");
    feeding = 8'hDF;
    wait_core(800);
    $display("%0.3f ns: core reset with port 5 in U2", $realtime);
    @(posedge core_clk);
    core_rst_n <= 0;
    for (int p = 0; p < PORTS; p++)
      fabric.allow_cut[p] = 1;
    wait_core(30);
    for (int p = 0; p < PORTS; p++)
      fabric.drop_partial(p);
    @(posedge core_clk);
    core_rst_n <= 1;
    wait_links_up(8'hFF, "after core reset with port 5 in U2");
    for (int p = 0; p < PORTS; p++)
      fabric.allow_cut[p] = 0;
    partner_sends(5, 20, -1, 1024);
    fabric_sends(5, 20, -1, 1024);
    wait_core(1000);
    feeding = 0;
    drain(30000);
    check_all_settled("after core reset in U2");
  endtask

  // Access begun with the APB reset release
  function automatic void check_first_access(input realtime released, input bit error, input string what);
    check(apb.started_at == released, $sformatf("%s began %0.3f ns after the APB reset release", what,
                                                apb.started_at - released));
    check(!error, $sformatf("%s begun with the APB reset release ended with an error", what));
    $display("%0.3f ns: %s begun with the APB reset release, %0d wait states", $realtime, what, apb.wait_states);
  endfunction

  // In a reset that the link starts, the beats accepted in at most the last two cycles before the bit
  // is seen low reach the port in reset; a reset written over APB drops the bit a cycle ahead of itself
  localparam int READY_FALL_CYCLES = 2;

  function automatic int beats_between(input int port, input longint first_cycle, input longint end_cycle);
    int count;
    count = 0;
    foreach (accepted[port][i])
      if (accepted[port][i].cycle >= first_cycle && accepted[port][i].cycle < end_cycle)
        count++;
    return count;
  endfunction

  // Beats of a cut packet that the SoC finishes once the bit is high again, up to its next header beat
  function automatic int beats_finishing(input int port, input longint first_cycle);
    int count;
    count = 0;
    foreach (accepted[port][i])
      if (accepted[port][i].cycle >= first_cycle) begin
        if (accepted[port][i].header)
          return count;
        count++;
      end
    return count;
  endfunction

  // TX_DISCARD_COUNT after a link reset of one port that the SoC followed by the bit: the beats sent
  // against the low bit on purpose, the rest of a packet that the reset cut, and for a reset that the
  // link starts the beats of the last cycles before the bit was seen low, as many cycles as the reset
  // led the bit by. Nothing accepted earlier may be counted.
  task automatic check_reset_discards(input int port, input longint fell, input longint rose, input int forced,
                                      input bit commanded, input string what);
    logic [31:0] value;
    int finishing;
    int lead;
    string allowed;
    finishing = beats_finishing(port, rose);
    port_read(port, PORT_TX_DISCARDS, value);
    lead = -1;
    allowed = "";
    for (int cycles = commanded ? 0 : READY_FALL_CYCLES; cycles >= 0; cycles--) begin
      int expected;
      expected = forced + finishing + beats_between(port, fell - cycles, fell);
      allowed = {allowed, cycles == READY_FALL_CYCLES || commanded ? "" : " or ", $sformatf("%0d", expected)};
      if (value[15:0] == expected && lead < 0)
        lead = cycles;
    end
    $display("%0.3f ns: %s: %0d beats discarded, %0d sent against the low bit, %0d finishing a cut packet, %0d of the last %0d cycles before the bit fell",
             $realtime, what, value[15:0], forced, finishing, value[15:0] - forced - finishing, lead);
    check(lead >= 0, $sformatf("%s: port %0d counted %0d discarded beats, expected %s", what, port, value[15:0],
                               allowed));
  endtask

  // APB and reference resets alone, and one port's link reset among busy ports
  task automatic run_other_resets();
    logic [31:0] value;
    int starts[PORTS];
    real lowest;
    wait_links_up(8'hFF, "after reset");
    configure_port(6);
    feeding = 8'hFF;
    wait_core(1500);
    for (int p = 0; p < PORTS; p++)
      starts[p] = partners[p].link_starts;

    // APB reset alone, during a core-side access: traffic goes on, the access is abandoned,
    // and a port read begun with the release waits for the core and completes
    $display("%0.3f ns: APB reset in mid-traffic", $realtime);
    begin
      bit error;
      realtime released;
      fork
        apb.read(port_address(0, PORT_STATUS), value, error);
        begin
          repeat (2) @(posedge apb_clk);
          apb_rst_n <= 0;
        end
      join
      check(apb.abandoned == 1, "the core-side access under way at the APB reset was not abandoned");
      repeat (2) @(posedge apb_clk);
      apb_rst_n <= 1;
      released = $realtime;
      apb.read(port_address(0, PORT_STATUS), value, error);
      check_first_access(released, error, "port 0 PORT_STATUS read");
      check(value[2:0] == STATE_U0, $sformatf("port 0 state %0d after APB reset", value[2:0]));
    end
    apb.read_ok(REG_ID, value);
    check(value == 32'h494C_0100, $sformatf("ID reads %08h right after APB reset", value));
    port_write(3, PORT_U1_LIMIT, 32'd11);
    port_read(3, PORT_U1_LIMIT, value);
    check(value == 32'd11, $sformatf("U1_LIMIT reads %0d after a write right after APB reset", value));

    // Reference reset alone: links in U0 stay up and nothing is lost; port 5 sleeps in U2
    feeding[5] = 0;
    drain_port(5, 20000);
    configure_port(5);
    port_write(5, PORT_CONTROL, CONTROL_U1 | CONTROL_U2);
    wait_state(5, STATE_U2, 5000, "port 5 into U2 before reference reset");
    port_write(5, PORT_CONTROL, 32'd0);
    $display("%0.3f ns: reference reset in mid-traffic", $realtime);
    @(posedge ref_clk);
    ref_rst_n <= 0;
    wait_ref(3);
    ref_rst_n <= 1;
    port_write(6, PORT_U1_LIMIT, 32'd7);
    port_read(6, PORT_U1_LIMIT, value);
    check(value == 32'd7, $sformatf("U1_LIMIT reads %0d after a write right after reference reset", value));
    wait_core(1500);
    for (int p = 0; p < PORTS; p++)
      if (p == 5)
        check(partners[p].link_starts == starts[p] + 1, "port 5, in U2 at the reference reset, did not pass link reset");
      else
        check(partners[p].link_starts == starts[p], $sformatf("port %0d link restarted by a reset of another domain", p));
    wait_state(5, STATE_U0, 3000, "port 5 after the reference reset");
    feeding[5] = 1;

    // Port 2 in link reset while the others run at line rate; the SoC keeps sending to it.
    // Port 5, just back from its own link reset, is left out of the measure.
    // The bit falls before the commanded reset is applied, so the SoC loses no beat to it; beats sent
    // against the low bit reach the port in reset and are counted
    $display("%0.3f ns: port 2 link reset in mid-traffic", $realtime);
    begin
      longint written;
      longint fell;
      longint rose;
      longint forced_from;
      int forced;
      port_write(2, PORT_TX_DISCARDS, 32'd0);
      fabric.allow_cut[2] = 1;
      port_write(2, PORT_CONTROL, CONTROL_LINK_RESET);
      written = core_cycle;
      fell = ready_fell_at[2];
      check(fab_tx_port_ready[2] === 1'b0, "port 2's ready bit not low when its commanded link reset was written");
      window_open();
      wait_core(1000);
      forced_from = core_cycle;
      fabric.ignore_port_ready[2] = 1;
      wait_core(100);
      fabric.ignore_port_ready[2] = 0;
      @(posedge core_clk);
      forced = beats_between(2, forced_from, core_cycle + 1);
      wait_core(1900);
      window_close(8'hDB, lowest);
      check(lowest >= 99.5, $sformatf("other ports at %0.2f%% while port 2 is in link reset", lowest));
      check(fab_tx_port_ready[2] === 1'b0 && ready_rose_at[2] < fell, "port 2's ready bit high in link reset");
      check(forced > 0, "no beat sent against port 2's low ready bit");
      fabric.abandon_open(2);
      port_write(2, PORT_CONTROL, 32'd0);
      wait_links_up(8'h04, "port 2 after its link reset");
      rose = ready_rose_at[2];
      check(rose > written, "port 2's ready bit did not rise after its link reset");
      fabric.allow_cut[2] = 0;
      fabric.drop_partial(2);
      wait_core(300);
      check_reset_discards(2, fell, rose, forced, 1, "port 2 commanded link reset");
    end
    port_read(2, PORT_TX_DISCARDS, value);
    check(value[15:0] > 0, "no fabric beat counted as discarded for port 2 in link reset");
    port_read(2, PORT_RX_DROPS, value);
    check(value[15:0] > 0, "no received data counted as dropped for port 2 in link reset");

    // Port 6 sleeps and wakes on the limits written before the reference reset
    feeding[6] = 0;
    drain_port(6, 20000);
    port_write(6, PORT_CONTROL, CONTROL_U1 | CONTROL_U2);
    wait_state(6, STATE_U2, 5000, "port 6 into U2 after reference reset");

    // APB reset while a limit write waits for port 6's stopped clock. The core side has already sent
    // the write to the port, so it takes effect, and the write alone keeps the link in U2.
    begin
      logic [2:0] state;
      bit error;
      realtime released;
      int abandoned;
      read_state(6, state, value);
      for (int i = 0; i < 10 && value[4] === 1'b1; i++)
        read_state(6, state, value);
      check(value[4] === 1'b0, "port 6 core clock still running in U2");
      $display("%0.3f ns: APB reset while a write waits for port 6's clock", $realtime);
      abandoned = apb.abandoned;
      fork
        apb.write(port_address(6, PORT_U2_LIMIT), 32'd12, error);
        begin
          repeat (3) @(posedge apb_clk);
          apb_rst_n <= 0;
        end
      join
      check(apb.abandoned == abandoned + 1, "the write waiting for port 6's clock was not abandoned");
      repeat (2) @(posedge apb_clk);
      apb_rst_n <= 1;
      released = $realtime;
      apb.read(port_address(6, PORT_U2_LIMIT), value, error);
      check_first_access(released, error, "port 6 U2_LIMIT read");
      check(value == 32'd12, $sformatf("U2_LIMIT reads %0d after a write that the APB reset abandoned at port 6", value));
      read_state(6, state, value);
      check(state == STATE_U2, $sformatf("port 6 in link state %0d after a limit write in U2", state));
    end
    fabric_sends(6, 1, 1, 100);
    wait_state(6, STATE_U0, 3000, "port 6 exit for transmit data after reference reset");
    port_write(6, PORT_CONTROL, 32'd0);
    feeding[6] = 1;

    // APB reset while a suspend waits behind a resume still crossing to the reference clock:
    // the access is abandoned, but the suspend written on the core side stands. A limit write begun
    // with the release waits for the core and for the suspend ahead of it.
    feeding[1] = 0;
    drain_port(1, 20000);
    configure_port(1);
    port_write(1, PORT_CONTROL, CONTROL_RESUME);
    $display("%0.3f ns: APB reset during a configuration write", $realtime);
    begin
      bit error;
      realtime released;
      int abandoned;
      abandoned = apb.abandoned;
      fork
        apb.write(port_address(1, PORT_CONTROL), CONTROL_SUSPEND, error);
        begin
          repeat (4) @(posedge apb_clk);
          apb_rst_n <= 0;
        end
      join
      check(apb.abandoned == abandoned + 1, "the configuration write under way at the APB reset was not abandoned");
      repeat (2) @(posedge apb_clk);
      apb_rst_n <= 1;
      released = $realtime;
      apb.write(port_address(1, PORT_U1_LIMIT), 32'd9, error);
      check_first_access(released, error, "port 1 U1_LIMIT write");
      port_read(1, PORT_U1_LIMIT, value);
      check(value == 32'd9, $sformatf("U1_LIMIT reads %0d after a write begun with the APB reset release", value));
    end
    wait_state(1, STATE_U3, 20000, "suspend written before the APB reset");
    port_write(1, PORT_CONTROL, CONTROL_RESUME);
    wait_state(1, STATE_U0, 20000, "resume after the APB reset");
    feeding[1] = 1;

    wait_core(1500);
    feeding = 0;
    drain(30000);
    check_all_settled("after resets of single domains");
  endtask

  // Wake sources of ports in U2 and U3
  task automatic run_power();
    logic [31:0] value;
    logic [2:0] state;
    int bursts;
    int requests;
    wait_links_up(8'hFF, "after reset");
    for (int p = 0; p < PORTS; p++)
      configure_port(p);
    all_send(2, 0, 1024);
    drain(20000);

    // Credits freed while the port sleeps: the SoC holds more received packets than the fabric stage takes
    fabric.rx_hold = 1;
    partner_sends(1, 12, -1, -1);
    wait_core(600);
    all_into_u2(8'hFF, "U2 with port 1's buffers held", 8'h02);
    bursts = partners[1].lfps_bursts_seen;
    fabric.rx_hold = 0;
    drain(20000);
    wait_core(2000);
    check(partners[1].lfps_bursts_seen > bursts, "port 1 sent no LFPS to return credits");
    check_credits_settled(1, "credits freed in U2");

    // Transmit data for a port in U2
    bursts = partners[0].lfps_bursts_seen;
    fabric_sends(0, 2, 10, 500);
    drain(20000);
    check(partners[0].lfps_bursts_seen > bursts, "port 0 sent no LFPS for transmit data");

    // Transmit data as the port's clocks stop, at three moments of U1 and U2 entry
    for (int step = 0; step < 3; step++) begin
      int waited;
      fabric_sends(2, 1, -1, -1);
      drain(20000);
      waited = 0;
      while (partners[2].power_state != (step == 0 ? 1 : 2) && waited < 40000) begin
        @(posedge core_clk);
        waited++;
      end
      check(waited < 40000, $sformatf("port 2 reached no P%0d", step == 0 ? 1 : 2));
      wait_core(step == 2 ? 40 : 0);
      fabric_sends(2, 1, 1, 64);
      drain(20000);
    end

    // Suspend written while an earlier resume still crosses to the reference clock, and a control
    // write right behind it: each write is taken in order, so the suspend stands
    port_write(3, PORT_CONTROL, CONTROL_RESUME);
    port_write(3, PORT_CONTROL, CONTROL_SUSPEND);
    port_write(3, PORT_CONTROL, 32'd0);

    // A limit write in U3, resume by software
    wait_state(3, STATE_U3, 20000, "suspend");
    port_write(3, PORT_U1_LIMIT, 32'd8);
    port_read(3, PORT_U1_LIMIT, value);
    check(value == 32'd8, $sformatf("U1_LIMIT written in U3 reads %0d", value));
    port_write(3, PORT_CONTROL, CONTROL_RESUME);
    wait_state(3, STATE_U0, 20000, "resume");
    partner_sends(3, 2, 0, 1024);
    fabric_sends(3, 2, 0, 1024);

    // The device refuses low power: port 4 stays in U0 and asks again after its limit
    port_write(4, PORT_CONTROL, CONTROL_RESUME);
    wait_state(4, STATE_U0, 5000, "resume of port 4");
    requests = partners[4].low_power_requests;
    partners[4].refuse_low_power = 1;
    port_write(4, PORT_CONTROL, CONTROL_U1 | CONTROL_U2);
    wait_core(3000);
    check(partners[4].low_power_requests >= requests + 2,
          $sformatf("port 4 asked %0d times for U1 against a refusing device", partners[4].low_power_requests - requests));
    read_state(4, state, value);
    check(state == STATE_U0, $sformatf("port 4 in link state %0d after refusals", state));

    // A request that gets no answer lapses, and the next one is accepted
    partners[4].refuse_low_power = 0;
    partners[4].ignore_code = LC_LGO_U;
    partners[4].ignore_armed = 1;
    while (partners[4].ignore_armed > 0)
      wait_core(16);
    wait_core(2000);
    read_state(4, state, value);
    check(state == STATE_U0, $sformatf("port 4 in link state %0d while its request goes unanswered", state));
    wait_state(4, STATE_U2, 20000, "port 4 after an unanswered request");
    partner_sends(4, 2, 0, 100);
    fabric_sends(4, 2, 0, 100);
    drain(20000);
    for (int p = 0; p < PORTS; p++)
      port_write(p, PORT_CONTROL, 32'd0);
    all_send(2, -1, 1024);
    drain(20000);

    // Port 5's device asks for U1 while it is enabled, then with U1 disabled and for U3
    port_write(5, PORT_U1_LIMIT, 32'd400);
    port_write(5, PORT_CONTROL, CONTROL_U1);
    partners[5].request_low_power(1);
    wait_state(5, STATE_U1, 3000, "U1 asked by port 5's device");
    check(partners[5].lau_received == 1, "port 5 did not answer its device's LGO_U1 with LAU");
    partners[5].wake_requested = 1;
    wait_state(5, STATE_U0, 5000, "device wake of port 5 from U1");
    port_write(5, PORT_CONTROL, 32'd0);
    partners[5].request_low_power(1);
    wait_core(600);
    partners[5].request_low_power(3);
    wait_core(600);
    check(partners[5].lxu_received == 2, $sformatf("port 5 refused %0d of 2 device requests", partners[5].lxu_received));

    // Port 5's device asks for U2 while only U2 is enabled
    port_write(5, PORT_U2_LIMIT, 32'd400);
    port_write(5, PORT_CONTROL, CONTROL_U2);
    partners[5].request_low_power(2);
    wait_state(5, STATE_U2, 3000, "U2 asked by port 5's device");
    check(partners[5].lau_received == 2, "port 5 did not answer its device's LGO_U2 with LAU");
    check(partners[5].power_state == 2, $sformatf("port 5 PHY in P%0d after its device's LGO_U2", partners[5].power_state));
    partners[5].wake_requested = 1;
    wait_state(5, STATE_U0, 5000, "device wake of port 5 from U2");
    port_write(5, PORT_CONTROL, 32'd0);

    // Remote wake of port 6 from U3
    port_write(6, PORT_CONTROL, CONTROL_SUSPEND);
    wait_state(6, STATE_U3, 20000, "suspend of port 6");
    partners[6].wake_requested = 1;
    wait_state(6, STATE_U0, 5000, "remote wake of port 6");

    // Port 7's exit goes unanswered, ends inactive, and a link reset recovers it
    port_write(7, PORT_CONTROL, CONTROL_U1 | CONTROL_U2);
    wait_state(7, STATE_U2, 20000, "port 7 into U2");
    // The SoC trickles beats to port 7 across the timeout, following the bit
    port_write(7, PORT_TX_DISCARDS, 32'd0);
    partners[7].ignore_lfps = 1;
    fabric_sends(7, 1, 1, 100);
    wait (lfps_send[7] === 1'b1);
    wait_ref(30);
    fabric.tx_gap_percent = 95;
    fabric_sends(7, 2, 300, 600);
    wait_state(7, 3'd6, 8000, "port 7 exit without an answer");
    check_timer(partners[7].lfps_to_p3_cycles, 40, "port 7 exit without an LFPS answer");
    begin
      longint fell;
      longint rose;
      check(fab_tx_port_ready[7] === 1'b0, "port 7's ready bit high while its inactive link holds it in reset");
      fell = ready_fell_at[7];
      partners[7].ignore_lfps = 0;
      port_write(7, PORT_CONTROL, CONTROL_LINK_RESET);
      wait_core(100);
      check(fab_tx_port_ready[7] === 1'b0 && ready_rose_at[7] < fell, "port 7's ready bit high in link reset");
      port_write(7, PORT_CONTROL, 32'd0);
      wait_links_up(8'h80, "port 7 after the inactive state");
      fabric.tx_gap_percent = 0;
      rose = ready_rose_at[7];
      check(rose > fell, "port 7's ready bit did not rise after its link reset");
      drain(20000);
      check_reset_discards(7, fell, rose, 0, 0, "port 7 inactive");
    end

    // Ports 0 to 6 exit U2 by resume, the device answers, but the PHY never reports ready:
    // each exit ends inactive at its Ux exit limit
    for (int p = 0; p < 7; p++)
      configure_port(p);
    all_into_u2(8'h7F, "U2 before exits that time out");
    for (int p = 0; p < 7; p++) begin
      partners[p].phy_ready_withheld = 1;
      port_write(p, PORT_CONTROL, CONTROL_RESUME);
    end
    for (int p = 0; p < 7; p++) begin
      wait_state(p, 3'd6, 8000, $sformatf("port %0d exit without PHY ready", p));
      check_timer(partners[p].lfps_to_p3_cycles, 80, $sformatf("port %0d exit without PHY ready", p));
    end
    for (int p = 0; p < 7; p++) begin
      partners[p].phy_ready_withheld = 0;
      port_write(p, PORT_CONTROL, CONTROL_LINK_RESET);
    end
    wait_core(100);
    for (int p = 0; p < 7; p++)
      port_write(p, PORT_CONTROL, 32'd0);
    wait_links_up(8'h7F, "ports 0 to 6 after the inactive state");
    all_send(2, -1, 1024);
    drain(20000);
    check_all_settled("after power states");
  endtask

  // Every port's streams aligned from one cycle, and back-to-back headers on all ports
  task automatic run_contention();
    real lowest;
    wait_links_up(8'hFF, "after reset");
    for (int p = 0; p < PORTS; p++)
      port_write(p, PORT_CONTROL, CONTROL_LINK_RESET);
    wait_core(200);
    for (int p = 0; p < PORTS; p++)
      port_write(p, PORT_CONTROL, 32'd0);
    wait_links_up(8'hFF, "after link reset of every port");
    feed_length_min = 1024;
    feed_length_max = 1024;
    @(posedge core_clk);
    feeding = 8'hFF;
    wait_core(1500);
    window_open();
    wait_core(4000);
    window_close(8'hFF, lowest);
    $display("%0.3f ns: lowest line rate with aligned streams %0.2f%%", $realtime, lowest);
    check(lowest >= 99.5, $sformatf("lowest line rate with aligned streams %0.2f%%, below 99.5%%", lowest));
    feeding = 0;
    drain(30000);

    // Header stores: every port receives and sends back-to-back headers
    for (int p = 0; p < PORTS; p++) begin
      partner_sends(p, 24, -1, -1);
      fabric_sends(p, 24, -1, -1);
    end
    drain(30000);
    check_all_settled("after contention");
  endtask

  // Full load of the payload pool: every device sends 1,024-byte packets back to back with the
  // streams aligned, and the SoC keeps every port busy with 64-byte packets
  task automatic run_pool_load();
    real lowest;
    wait_links_up(8'hFF, "after reset");
    for (int p = 0; p < PORTS; p++)
      port_write(p, PORT_CONTROL, CONTROL_LINK_RESET);
    wait_core(200);
    for (int p = 0; p < PORTS; p++)
      port_write(p, PORT_CONTROL, 32'd0);
    wait_links_up(8'hFF, "after link reset of every port");
    feed_length_min = 1024;
    feed_length_max = 1024;
    feed_tx_length_min = 64;
    feed_tx_length_max = 64;
    @(posedge core_clk);
    feeding = 8'hFF;
    wait_core(1000);
    window_open();
    wait_core(pool_load_cycles);
    window_close(8'hFF, lowest);
    $display("%0.3f ns: lowest line rate under full pool load %0.2f%%", $realtime, lowest);
    feeding = 0;
    drain(30000);
    check_all_settled("after full pool load");
  endtask

  // Work handed to a port right after the device accepted the port's LGO_U for U1: the packet, or the
  // LCRD for a freed buffer, must go out without the device waking the link
  localparam int U1_WORK_LIMIT_CYCLES = 3000;

  string u1_misses = "";
  int    u1_accepted[PORTS];

  // Bring the listed ports to U0 with low power disabled, then enable U1
  task automatic u1_restart(input bit [7:0] ports);
    logic [2:0] state;
    logic [31:0] status;
    // Let an entry already under way finish before the state is read
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        port_write(p, PORT_CONTROL, 32'd0);
    wait_core(1000);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        read_state(p, state, status);
        if (state != STATE_U0) begin
          partners[p].wake_requested = 1;
          wait_state(p, STATE_U0, 5000, "device wake before a U1 case");
        end
      end
    wait_core(200);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        u1_accepted[p] = partners[p].low_power_accepted;
        port_write(p, PORT_CONTROL, CONTROL_U1);
      end
  endtask

  task automatic u1_wait_entry(input int port, output bit entered);
    int waited;
    waited = 0;
    while (partners[port].low_power_accepted == u1_accepted[port] && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    entered = waited < 20000;
    if (!entered) begin
      logic [2:0] state;
      logic [31:0] status;
      read_state(port, state, status);
      fail($sformatf("port %0d: the device accepted no LGO_U for U1 in 20,000 cycles (link state %0d, %0d requests, %0d accepted)",
                     port, state, partners[port].low_power_requests, partners[port].low_power_accepted));
    end
  endtask

  task automatic u1_transmit_case(input int port, input int delay);
    int sent;
    int waited;
    bit entered;
    realtime device_wake;
    u1_wait_entry(port, entered);
    if (!entered)
      return;
    wait_core(delay);
    sent = partners[port].from_dut.delivered_count;
    device_wake = partners[port].wake_started_at;
    fabric_sends(port, 1, -1, -1);
    waited = 0;
    while (partners[port].from_dut.delivered_count == sent && waited < U1_WORK_LIMIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited < U1_WORK_LIMIT_CYCLES && partners[port].wake_started_at == device_wake) begin
      $display("%0.3f ns: port %0d header presented %0d cycles after the LGO_U reached the device, sent %0d cycles later",
               $realtime, port, delay, waited);
      return;
    end
    $display("%0.3f ns: port %0d header presented %0d cycles after the LGO_U reached the device, not sent in %0d cycles",
             $realtime, port, delay, waited);
    u1_misses = {u1_misses, $sformatf(" %0d:%0d", port, delay)};
    partners[port].wake_requested = 1;
    drain_port(port, 20000);
  endtask

  task automatic u1_credit_case(input int port, input int delay);
    int waited;
    bit entered;
    realtime device_wake;
    fabric.rx_hold = 1;
    partner_sends(port, 3, -1, -1);
    wait (fab_rx_valid === 1'b1 && fab_rx_port == 3'(port));
    u1_restart(8'(1) << port);
    check(partners[port].remote_credit[0] < CLASS0_BUFFERS,
          $sformatf("port %0d holds no receive buffer for the held beats", port));
    u1_wait_entry(port, entered);
    if (!entered) begin
      fabric.rx_hold = 0;
      return;
    end
    wait_core(delay);
    device_wake = partners[port].wake_started_at;
    fabric.rx_hold = 0;
    waited = 0;
    while ((partners[port].remote_credit[0] != CLASS0_BUFFERS || partners[port].remote_credit[1] != CLASS1_BUFFERS) &&
           waited < U1_WORK_LIMIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited < U1_WORK_LIMIT_CYCLES && partners[port].wake_started_at == device_wake) begin
      $display("%0.3f ns: port %0d received beat taken %0d cycles after the LGO_U reached the device, credit back %0d cycles later",
               $realtime, port, delay, waited);
      return;
    end
    $display("%0.3f ns: port %0d received beat taken %0d cycles after the LGO_U reached the device, no LCRD in %0d cycles",
             $realtime, port, delay, waited);
    u1_misses = {u1_misses, $sformatf(" %0d:%0d(LCRD)", port, delay)};
    partners[port].wake_requested = 1;
    drain_port(port, 20000);
    wait_core(600);
  endtask

  task automatic run_u1_work();
    wait_links_up(8'hFF, "after reset");
    for (int p = 0; p < PORTS; p++) begin
      configure_port(p);
      port_write(p, PORT_U1_LIMIT, 32'd30);
    end

    // Header beats 0 to 240 cycles after the LGO_U, two rounds over the eight ports
    for (int round = 0; round < 2; round++) begin
      int done;
      done = 0;
      u1_restart(8'hFF);
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int port = p;
          automatic int delay = (round * PORTS + p) * 16;
          begin
            u1_transmit_case(port, delay);
            done++;
          end
        join_none
      while (done < PORTS)
        wait_core(16);
    end

    // A held received beat taken 0 to 45 cycles after the LGO_U, on port 2
    for (int step = 0; step < 8; step++)
      u1_credit_case(2, step * 45 / 7);

    check(u1_misses == "", $sformatf("work handed to a port entering U1 went out only after the device woke the link (port:delay)%s",
                                     u1_misses));
    for (int p = 0; p < PORTS; p++)
      port_write(p, PORT_CONTROL, 32'd0);
    for (int p = 0; p < PORTS; p++)
      partners[p].wake_requested = 1;
    drain(30000);
    check_all_settled("after work handed to ports entering U1");
  endtask

  // Short core resets while a U1_LIMIT access waits for the core: every access fails and has no effect
  task automatic run_core_pulse();
    int completed;
    string landed;
    completed = 0;
    landed = "";
    wait_links_up(8'hFF, "after reset");
    for (int i = 0; i < 16; i++) begin
      int port;
      bit write;
      real delay_ns;
      real width_ns;
      logic [31:0] value;
      bit error;
      port = i % PORTS;
      write = i % 2 == 0;
      delay_ns = 5.0 + i * 20.0 / 15.0;
      width_ns = 1.0 + i % 3;
      @(posedge apb_clk);
      fork
        if (write)
          apb.write(port_address(port, PORT_U1_LIMIT), 32'd100 + 32'(i), error);
        else
          apb.read(port_address(port, PORT_U1_LIMIT), value, error);
        begin
          #(delay_ns);
          core_rst_n = 0;
          #(width_ns);
          core_rst_n = 1;
        end
      join
      wait_links_up(8'hFF, "after a short core reset");
      port_read(port, PORT_U1_LIMIT, value);
      $display("%0.3f ns: U1_LIMIT %s of port %0d with a %0.0f ns core reset %0.1f ns in: %s, reads %0d after",
               $realtime, write ? "write" : "read", port, width_ns, delay_ns, error ? "apb_pslverr" : "completed",
               value);
      if (!error)
        completed++;
      if (value != 32'h300)
        landed = {landed, $sformatf(" %0d", value)};
    end
    check(completed == 0, $sformatf("%0d of 16 accesses waiting at a short core reset completed without apb_pslverr",
                                    completed));
    check(landed == "", $sformatf("U1_LIMIT kept values written across a short core reset:%s", landed));
    all_send(2, -1, 300);
    drain(30000);
    check_all_settled("after short core resets");
  endtask

  // A few packets each way on every port, for the four-state check; the pause lets the
  // credit and keep-alive timers run past their first limits
  task automatic run_traffic();
    wait_links_up(8'hFF, "after reset");
    all_send(3, -1, 300);
    drain(30000);
    wait_core(6000);
    all_send(3, -1, 300);
    drain(30000);
    check_all_settled("after a few packets each way");
  endtask

  // The SoC stops taking received packets while every device sends data
  task automatic run_stall();
    int sent[PORTS];
    int lrty[PORTS];
    wait_links_up(8'hFF, "after reset");
    all_send(2, 900, 1024);
    drain(20000);

    // Every device holds every buffer: each port sends exactly as many headers as it has credits,
    // and the third data packet waits for a class 1 credit with the headers behind it. After
    // 5 us of waiting the port's credit timer starts a replay.
    for (int p = 0; p < PORTS; p++) begin
      sent[p] = partners[p].from_dut.delivered_count;
      lrty[p] = partners[p].lrty_received;
      partners[p].hold_buffers = 1;
      fabric_sends(p, 2, 200, 1024);
      fabric_sends(p, CLASS0_BUFFERS, -1, -1);
      fabric_sends(p, 1, 200, 1024);
      fabric_sends(p, 6, -1, -1);
    end
    wait_core(7500);
    for (int p = 0; p < PORTS; p++) begin
      check(partners[p].from_dut.delivered_count - sent[p] == CLASS0_BUFFERS + CLASS1_BUFFERS,
            $sformatf("port %0d sent %0d headers against %0d credits", p,
                      partners[p].from_dut.delivered_count - sent[p], CLASS0_BUFFERS + CLASS1_BUFFERS));
      check(partners[p].lrty_received > lrty[p], $sformatf("port %0d: no replay by its credit timer", p));
      partners[p].hold_buffers = 0;
    end
    drain(20000);

    fabric.rx_hold = 1;
    for (int p = 0; p < PORTS; p++) begin
      partner_sends(p, 8, 1000, 1024);
      fabric_sends(p, 4, 0, 1024);
    end
    wait_core(23000);
    for (int p = 0; p < PORTS; p++) begin
      check(partners[p].send_queue.size() >= 6, $sformatf("port %0d device sent %0d data packets during the stall",
                                                          p, 8 - partners[p].send_queue.size()));
      check(partners[p].from_dut.outstanding() == 0, $sformatf("port %0d transmit stopped by the receive stall", p));
      check(partners[p].lup_received > 0, $sformatf("port %0d sent no LUP in 10 us without a packet", p));
    end

    // Each LUP also counts as sent, so a silence brings one LUP every 10 us
    for (int p = 0; p < PORTS; p++) begin
      int count;
      longint previous;
      count = 0;
      previous = last_packet_at[p];
      foreach (lup_at[p][i])
        if (lup_at[p][i] > last_packet_at[p]) begin
          check(lup_at[p][i] - previous >= 9000 && lup_at[p][i] - previous <= 11000,
                $sformatf("port %0d sent LUP %0d cycles after its last packet or LUP", p, lup_at[p][i] - previous));
          previous = lup_at[p][i];
          count++;
        end
      check(count >= 2, $sformatf("port %0d sent %0d LUP in %0d cycles without a packet", p, count,
                                  core_cycle - last_packet_at[p]));
    end
    fabric.rx_hold = 0;
    drain(40000);
    check_all_settled("after the receive stall");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("warmup_cycles=%d", warmup_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("pool_load_cycles=%d", pool_load_cycles));
    random = new(seed);
    $display("link_top_tb: test %s, seed %0d", test, seed);
    self_test();
    wait (partners[PORTS - 1] != null);
    for (int p = 0; p < PORTS; p++) begin
      partners[p].random = new(seed * 8 + p);
      partners[p].trace = $test$plusargs("trace");
      if (test == "skp") begin
        partners[p].rx_period_ps = p < 4 ? 3199 : 3201;
        partners[p].lane1_skew = p % 4;
        partners[p].lane1_phase_ps = 200 + 400 * p;
        partners[p].valid_cluster = p == 6 ? 8 : p % 2 ? 3 : 1;
      end
      if (test == "pool_load")
        partners[p].rx_period_ps = p % 2 ? 3201 : 3199;
      fabric.to_soc[p] = partners[p].to_dut;
      fabric.from_soc[p] = partners[p].from_dut;
    end
    apply_reset();
    case (test)
      "workload": run_workload();
      "retry": run_retry();
      "timers": run_timers();
      "crc": run_crc();
      "skp": run_skp();
      "core_reset": run_core_reset();
      "other_resets": run_other_resets();
      "power": run_power();
      "contention": run_contention();
      "stall": run_stall();
      "pool_load": run_pool_load();
      "u1_work": run_u1_work();
      "core_pulse": run_core_pulse();
      "traffic": run_traffic();
      default: fail($sformatf("unknown test %s", test));
    endcase
    for (int p = 0; p < PORTS; p++) begin
      partners[p].to_dut.final_check();
      partners[p].from_dut.final_check();
      $display("%0.3f ns: port %0d: %0d packets to the host, %0d to the device, %0d lost to resets", $realtime, p,
               partners[p].to_dut.delivered_count, partners[p].from_dut.delivered_count,
               partners[p].to_dut.lost_count + partners[p].from_dut.lost_count);
    end
    $display("%0.3f ns: %0d received packets cut by resets", $realtime, fabric.cut_packets);
    finish_run();
  end

  // Watchdog, about twice each test's own length
  initial begin
    #1;
    case (test)
      "power", "u1_work": watchdog_us = 80;
      "workload": watchdog_us = 50;
      "skp", "core_reset", "other_resets", "core_pulse": watchdog_us = 40;
      "stall", "pool_load": watchdog_us = 60;
      default: watchdog_us = 30;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
    finish_run();
  end

endmodule
