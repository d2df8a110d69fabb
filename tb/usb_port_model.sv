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

  // The bench sets the PHY's clocks and lanes through the partner object
  usb_partner partner = new(PORT, 1);

  int  restart_delay = 1;
  int  lfps_response_delay = 2;
  int  lfps_burst = 4;
  bit  clocks_on = 1;

  // Lane 0 receive clock
  initial begin
    rx0_clk = 0;
    forever begin
      wait (clocks_on);
      #((partner.rx_period_ps / 2) * 1ps);
      rx0_clk = 1;
      #((partner.rx_period_ps - partner.rx_period_ps / 2) * 1ps);
      rx0_clk = 0;
    end
  end

  // Lane 1 receive clock, same rate, its own phase
  initial begin
    rx1_clk = 0;
    #(partner.lane1_phase_ps * 1ps);
    forever begin
      if (!clocks_on) begin
        wait (clocks_on);
        #(partner.lane1_phase_ps * 1ps);
      end
      #((partner.rx_period_ps / 2) * 1ps);
      rx1_clk = 1;
      #((partner.rx_period_ps - partner.rx_period_ps / 2) * 1ps);
      rx1_clk = 0;
    end
  end

  // Transmit clock, the PHY's local one
  initial begin
    tx_clk = 0;
    forever begin
      wait (clocks_on);
      #((partner.tx_period_ps / 2) * 1ps);
      tx_clk = 1;
      #((partner.tx_period_ps - partner.tx_period_ps / 2) * 1ps);
      tx_clk = 0;
    end
  end

  // Lane 1 trails lane 0 by the skew
  logic        lane1_valid[$];
  logic [3:0]  lane1_header[$];
  logic [31:0] lane1_data[$];

  initial begin
    rx0_valid = 0;
    rx0_header = 0;
    rx0_data = 0;
    rx1_valid = 0;
    rx1_header = 0;
    rx1_data = 0;
    wait (partner.phy_enabled);
    for (int i = 0; i < partner.lane1_skew; i++) begin
      lane1_valid.push_back(0);
      lane1_header.push_back(0);
      lane1_data.push_back(0);
    end
  end

  // Send toward the port
  always @(posedge rx0_clk) begin
    logic valid;
    logic [3:0] header0;
    logic [3:0] header1;
    logic [31:0] data0;
    logic [31:0] data1;
    if (partner.phy_enabled)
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
    if (partner.phy_enabled) begin
      lane1_valid.push_back(valid);
      lane1_header.push_back(valid ? header1 : 4'd0);
      lane1_data.push_back(data1);
    end
  end

  always @(posedge rx1_clk) begin
    if (lane1_valid.size() > partner.lane1_skew) begin
      rx1_valid <= lane1_valid.pop_front();
      rx1_header <= lane1_header.pop_front();
      rx1_data <= lane1_data.pop_front();
    end else
      rx1_valid <= 0;
  end

  // Receive from the port
  always @(posedge tx_clk) begin
    if (partner.phy_enabled)
      partner.rx_cycle(tx0_valid, tx0_header, tx0_data, tx1_valid, tx1_header, tx1_data);
  end

  // Power states and LFPS, on the reference clock
  int  restart_count;
  int  response_count;
  int  burst_count;
  int  send_cycles;
  int  p1_cycles;
  int  since_lfps;
  int  last_requested;
  bit  answering;
  bit  initiating;
  int  initiate_timeout;
  bit  send_seen;

  initial begin
    lfps_detect = 0;
    phy_ready = 1;
  end

  always @(posedge ref_clk) begin
    logic [1:0] requested;
    logic send;
    requested = (power_down === 2'd1 || power_down === 2'd2 || power_down === 2'd3) ? power_down : 2'd0;
    send = lfps_send === 1'b1;
    if (!partner.phy_enabled) begin
      requested = 0;
      send = 0;
    end
    partner.power_state = requested;

    // Clocks stop in P1 to P3 and come back in P0
    if (requested != 0 && clocks_on) begin
      clocks_on = 0;
      phy_ready <= 0;
      partner.power = POWER_LOW;
      restart_count = 0;
    end else if (requested == 0 && !clocks_on) begin
      restart_count++;
      if (restart_count >= restart_delay) begin
        clocks_on = 1;
        partner.resume_transmitter();
      end
    end else if (requested == 0 && clocks_on && !phy_ready)
      phy_ready <= 1;

    // Count the port's LFPS bursts and time them, and the states that follow timers
    if (send && !send_seen) begin
      partner.lfps_bursts_seen++;
      send_cycles = 0;
      since_lfps = 0;
    end
    if (send)
      send_cycles++;
    else if (send_seen)
      partner.last_lfps_cycles = send_cycles;
    since_lfps++;
    if (requested == 1 && last_requested != 1)
      p1_cycles = 0;
    p1_cycles++;
    if (requested == 2 && last_requested == 1)
      partner.u1_to_u2_cycles = p1_cycles;
    if (requested == 3 && last_requested == 0)
      partner.lfps_to_p3_cycles = since_lfps;
    last_requested = requested;

    // Answer the port's LFPS with a burst of our own
    if (send && !send_seen && !initiating && !answering && !partner.ignore_lfps) begin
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

    // A device with packets to send wakes a sleeping link itself
    if (!clocks_on && partner.power == POWER_LOW && partner.send_queue.size() > 0 && !send && !initiating &&
        !answering)
      partner.wake_requested = 1;

    // Our own wake: LFPS until the port's answer is over or has lasted our burst length
    if (partner.wake_requested && !initiating && !answering) begin
      partner.wake_requested = 0;
      initiating = 1;
      initiate_timeout = 0;
      burst_count = 0;
      lfps_detect <= 1;
      partner.wake_started_at = $realtime;
    end else if (initiating) begin
      initiate_timeout++;
      if (send)
        burst_count++;
      if (burst_count >= lfps_burst || (burst_count > 0 && !send)) begin
        lfps_detect <= 0;
        initiating = 0;
      end else if (initiate_timeout > 400) begin
        fail($sformatf("port %0d: no LFPS answer to the device's wake", PORT));
        lfps_detect <= 0;
        initiating = 0;
      end
    end
    send_seen = send;
  end

endmodule
