// PHY and link partner of one port

`timescale 1ns/1ps

module usb_port_model #(
    parameter int PORT = 0
) (
    output logic        rx0_clk,
    output logic        rx1_clk,
    output logic        tx_clk,
    output logic [31:0] rx0_data,
    output logic [3:0]  rx0_header,
    output logic        rx0_valid,
    output logic [31:0] rx1_data,
    output logic [3:0]  rx1_header,
    output logic        rx1_valid,
    input  logic [31:0] tx0_data,
    input  logic [3:0]  tx0_header,
    input  logic        tx0_valid,
    input  logic [31:0] tx1_data,
    input  logic [3:0]  tx1_header,
    input  logic        tx1_valid,
    input  logic        ref_clk,
    output logic        lfps_detect,
    output logic        phy_ready,
    input  logic        lfps_send,
    input  logic [1:0]  power_down
);

  import link_pkg::*;
  import partner_pkg::*;

  usb_partner partner = new(PORT, 1);

  // Settings, changed by the bench before it enables the model
  int  rx_period_ps = 3199;
  int  tx_period_ps = 3200;
  int  lane1_phase_ps = 900;
  int  lane1_skew = 1;
  int  restart_delay = 1;
  int  lfps_response_delay = 2;
  int  lfps_burst = 4;
  bit  enabled = 0;
  bit  clocks_on = 1;

  // Measurements
  realtime wake_started_at;
  realtime clocks_restarted_at;
  int      lfps_send_cycles;
  int      last_lfps_send_cycles;
  int      lfps_bursts_seen;
  int      clock_stops;
  int      power_state;
  int      deepest_power_state;


  // Lane 0 receive clock
  initial begin
    rx0_clk = 0;
    forever begin
      wait (clocks_on);
      #((rx_period_ps / 2) * 1ps);
      rx0_clk = 1;
      #((rx_period_ps - rx_period_ps / 2) * 1ps);
      rx0_clk = 0;
    end
  end

  // Lane 1 receive clock, same rate, its own phase
  initial begin
    rx1_clk = 0;
    forever begin
      if (!clocks_on) begin
        wait (clocks_on);
        #(lane1_phase_ps * 1ps);
      end
      #((rx_period_ps / 2) * 1ps);
      rx1_clk = 1;
      #((rx_period_ps - rx_period_ps / 2) * 1ps);
      rx1_clk = 0;
    end
  end

  // Transmit clock, the PHY's local one
  initial begin
    tx_clk = 0;
    forever begin
      wait (clocks_on);
      #((tx_period_ps / 2) * 1ps);
      tx_clk = 1;
      #((tx_period_ps - tx_period_ps / 2) * 1ps);
      tx_clk = 0;
    end
  end

  // Lane 1 trails lane 0 by the skew
  logic        lane1_valid[$];
  logic [3:0]  lane1_header[$];
  logic [31:0] lane1_data[$];

  task automatic set_skew(input int words);
    lane1_skew = words;
    lane1_valid.delete();
    lane1_header.delete();
    lane1_data.delete();
    for (int i = 0; i < words; i++) begin
      lane1_valid.push_back(0);
      lane1_header.push_back(0);
      lane1_data.push_back(0);
    end
  endtask

  initial begin
    rx0_valid = 0;
    rx0_header = 0;
    rx0_data = 0;
    rx1_valid = 0;
    rx1_header = 0;
    rx1_data = 0;
  end

  // Send toward the port
  always @(posedge rx0_clk) begin
    logic valid;
    logic [3:0] header0;
    logic [3:0] header1;
    logic [31:0] data0;
    logic [31:0] data1;
    if (enabled)
      partner.tx_cycle(valid, header0, data0, header1, data1);
    else begin
      valid = 0;
      header0 = 0;
      header1 = 0;
      data0 = 0;
      data1 = 0;
    end
    rx0_valid <= valid;
    rx0_header <= valid ? header0 : 4'd0;
    rx0_data <= data0;
    lane1_valid.push_back(valid);
    lane1_header.push_back(valid ? header1 : 4'd0);
    lane1_data.push_back(data1);
  end

  always @(posedge rx1_clk) begin
    if (lane1_valid.size() > lane1_skew) begin
      rx1_valid <= lane1_valid.pop_front();
      rx1_header <= lane1_header.pop_front();
      rx1_data <= lane1_data.pop_front();
    end else
      rx1_valid <= 0;
  end

  // Receive from the port
  always @(posedge tx_clk) begin
    if (enabled)
      partner.rx_cycle(tx0_valid, tx0_header, tx0_data, tx1_valid, tx1_header, tx1_data);
  end

  // Power states and LFPS, on the reference clock
  int  restart_count;
  int  response_count;
  int  burst_count;
  bit  answering;
  bit  initiating;
  int  initiate_timeout;
  bit  lfps_send_seen;

  initial begin
    lfps_detect = 0;
    phy_ready = 1;
  end

  always @(posedge ref_clk) begin
    logic [1:0] requested;
    logic send;
    requested = (power_down === 2'd1 || power_down === 2'd2 || power_down === 2'd3) ? power_down : 2'd0;
    send = lfps_send === 1'b1;
    if (!enabled) begin
      requested = 0;
      send = 0;
    end
    power_state = requested;
    if (requested > deepest_power_state)
      deepest_power_state = requested;

    // Clocks stop in P1 to P3 and come back in P0
    if (requested != 0 && clocks_on) begin
      clocks_on = 0;
      phy_ready <= 0;
      clock_stops++;
      partner.power = POWER_LOW;
      restart_count = 0;
    end else if (requested == 0 && !clocks_on) begin
      restart_count++;
      if (restart_count >= restart_delay) begin
        clocks_on = 1;
        clocks_restarted_at = $realtime;
        partner.resume_transmitter();
      end
    end else if (requested == 0 && clocks_on && !phy_ready)
      phy_ready <= 1;

    // Length of each LFPS burst from the port
    if (send) begin
      lfps_send_cycles++;
      if (!lfps_send_seen)
        lfps_bursts_seen++;
    end else if (lfps_send_seen) begin
      last_lfps_send_cycles = lfps_send_cycles;
      lfps_send_cycles = 0;
    end

    // Answer the port's LFPS with a burst of our own
    if (send && !lfps_send_seen && !initiating && !answering) begin
      answering = 1;
      response_count = 0;
      burst_count = 0;
    end
    if (answering) begin
      if (response_count < lfps_response_delay)
        response_count++;
      else if (burst_count < lfps_burst) begin
        lfps_detect <= 1;
        burst_count++;
      end else begin
        lfps_detect <= 0;
        answering = 0;
      end
    end

    // Our own wake: LFPS until the port answers, then one more burst length
    if (initiating) begin
      initiate_timeout++;
      if (send)
        burst_count++;
      if (burst_count >= lfps_burst) begin
        lfps_detect <= 0;
        initiating = 0;
      end else if (initiate_timeout > 400) begin
        fail($sformatf("port %0d: no LFPS answer to the device's wake", PORT));
        lfps_detect <= 0;
        initiating = 0;
      end
    end
    lfps_send_seen = send;
  end

  // Device-initiated exit from U1, U2 or U3
  task automatic device_wake();
    @(posedge ref_clk);
    initiating = 1;
    initiate_timeout = 0;
    burst_count = 0;
    lfps_detect <= 1;
    wake_started_at = $realtime;
  endtask

  task automatic enable();
    set_skew(lane1_skew);
    enabled = 1;
  endtask

endmodule
