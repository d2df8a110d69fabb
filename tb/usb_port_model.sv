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
  int  entry_settle = 24;
  bit  clocks_on = 1;

  // With rx_period_fs set, each receive clock's half periods are rounded to whole picoseconds from a
  // running count, so that the mean period is exact; a whole-picosecond period can be up to 156 ppm off
  longint rx_elapsed_fs[2] = '{0, 0};
  longint rx_elapsed_ps[2] = '{0, 0};

  function automatic int rx_half_ps(input int lane, input bit second);
    int step;
    if (partner.rx_period_fs == 0)
      return second ? partner.rx_period_ps - partner.rx_period_ps / 2 : partner.rx_period_ps / 2;
    rx_elapsed_fs[lane] += second ? partner.rx_period_fs - partner.rx_period_fs / 2 : partner.rx_period_fs / 2;
    step = int'((rx_elapsed_fs[lane] + 500) / 1000 - rx_elapsed_ps[lane]);
    rx_elapsed_ps[lane] += step;
    return step;
  endfunction

  // Lane 0 receive clock
  initial begin
    rx0_clk = 0;
    forever begin
      wait (clocks_on);
      #(rx_half_ps(0, 0) * 1ps);
      rx0_clk = 1;
      #(rx_half_ps(0, 1) * 1ps);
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
      #(rx_half_ps(1, 0) * 1ps);
      rx1_clk = 1;
      #(rx_half_ps(1, 1) * 1ps);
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

  // Lanes with valid-low runs of their own, each at its own phase. The transmitter makes words one cycle in
  // 33 short, and each lane sends them no earlier than a fixed delay after they were made, plus the skew on
  // lane 1, so a run only delays the lane's words behind it. Off while lane_run_length is 0.
  int          lane_run_length = 0;
  int          lane0_run_phase = 0;
  int          lane1_run_phase = 0;
  longint      made_cycles;
  longint      lane_cycles[2];
  logic [3:0]  own_header[2][$];
  logic [31:0] own_data[2][$];
  longint      own_stamp[2][$];

  // A lane's next run can be stretched once by stretch_armed cycles. The lane then sends in as many of its
  // later run cycles, so it falls that many words further behind for a while and then keeps its skew again.
  int          stretch_armed[2] = '{0, 0};
  int          stretch_left[2] = '{0, 0};
  int          waive_left[2] = '{0, 0};
  bit          run_before[2] = '{0, 0};
  realtime     stretch_at[2];
  realtime     made_up_at[2];

  function automatic bit own_run_low(input int lane);
    bit low;
    bit ended;
    if (!partner.tx_enabled)
      return 0;
    lane_cycles[lane]++;
    low = ((lane_cycles[lane] + (lane == 1 ? lane1_run_phase : lane0_run_phase)) % (33 * lane_run_length)) <
          lane_run_length;
    ended = run_before[lane] && !low;
    run_before[lane] = low;

    // Stretch the run that just ended
    if (ended && stretch_armed[lane] > 0) begin
      stretch_left[lane] = stretch_armed[lane];
      waive_left[lane] = stretch_armed[lane];
      stretch_armed[lane] = 0;
      stretch_at[lane] = $realtime;
    end
    if (stretch_left[lane] > 0) begin
      stretch_left[lane]--;
      return 1;
    end

    // Make up for it in later runs
    if (low && waive_left[lane] > 0) begin
      waive_left[lane]--;
      if (waive_left[lane] == 0)
        made_up_at[lane] = $realtime;
      return 0;
    end
    return low;
  endfunction

  task automatic own_send(input int lane, output logic valid, output logic [3:0] header, output logic [31:0] data);
    longint delay;
    delay = lane_run_length + 1 + (lane == 1 ? partner.lane1_skew : 0);
    valid = 0;
    header = 0;
    data = 0;
    if (!own_run_low(lane) && own_stamp[lane].size() > 0 && own_stamp[lane][0] + delay <= made_cycles) begin
      valid = 1;
      header = own_header[lane].pop_front();
      data = own_data[lane].pop_front();
      void'(own_stamp[lane].pop_front());
    end
  endtask

  // With strict_runs set, each lane's valid is low in its own runs only and lane k's n-th valid cycle
  // carries word n of lane k. The transmitter makes a pair of words whenever the lane that runs ahead
  // needs one, and lane 1 starts lane1_skew valid cycles after lane 0. Lane 1 then trails by the skew
  // plus the run length times the runs that it has had less lane 0's.
  bit          strict_runs = 0;
  logic [3:0]  strict_header[2][$];
  logic [31:0] strict_data[2][$];
  bit          strict_started[2] = '{0, 0};
  longint      strict_sent[2] = '{0, 0};

  task automatic strict_send(input int lane, output logic valid, output logic [3:0] header,
                             output logic [31:0] data);
    logic made;
    logic [3:0] made_header[2];
    logic [31:0] made_data[2];
    valid = 0;
    header = 0;
    data = 0;

    // Start again with the transmitter
    if (!partner.phy_enabled || !partner.tx_enabled) begin
      strict_header[lane].delete();
      strict_data[lane].delete();
      strict_started[lane] = 0;
      strict_sent[lane] = 0;
      return;
    end
    if (own_run_low(lane))
      return;
    if (!strict_started[lane]) begin
      if (lane == 1 && strict_sent[0] <= partner.lane1_skew)
        return;
      strict_started[lane] = 1;
    end

    // Make the next pair when this lane has none left
    if (strict_header[lane].size() == 0) begin
      partner.tx_cycle(made, made_header[0], made_data[0], made_header[1], made_data[1]);
      if (!made)
        return;
      for (int i = 0; i < 2; i++) begin
        strict_header[i].push_back(made_header[i]);
        strict_data[i].push_back(made_data[i]);
      end
    end
    valid = 1;
    header = strict_header[lane].pop_front();
    data = strict_data[lane].pop_front();
    strict_sent[lane]++;
  endtask

  // Send toward the port
  always @(posedge rx0_clk) begin
    logic valid;
    logic [3:0] header0;
    logic [3:0] header1;
    logic [31:0] data0;
    logic [31:0] data1;
    if (strict_runs) begin
      strict_send(0, valid, header0, data0);
      rx0_valid <= valid;
      rx0_header <= header0;
      rx0_data <= data0;
    end else begin
      if (partner.phy_enabled)
        partner.tx_cycle(valid, header0, data0, header1, data1);
      else begin
        valid = 0;
        header0 = 0;
        header1 = 0;
        data0 = 0;
        data1 = 0;
      end
      if (lane_run_length > 0) begin
        made_cycles++;
        if (partner.phy_enabled && valid) begin
          own_header[0].push_back(header0);
          own_data[0].push_back(data0);
          own_stamp[0].push_back(made_cycles);
          own_header[1].push_back(header1);
          own_data[1].push_back(data1);
          own_stamp[1].push_back(made_cycles);
        end
        own_send(0, valid, header0, data0);
      end
      rx0_valid <= valid;
      rx0_header <= valid ? header0 : 4'd0;
      rx0_data <= data0;
      if (partner.phy_enabled && lane_run_length == 0) begin
        lane1_valid.push_back(valid);
        lane1_header.push_back(valid ? header1 : 4'd0);
        lane1_data.push_back(data1);
      end
    end
  end

  // Lane 1 trails lane 0 by the skew
  always @(posedge rx1_clk) begin
    logic        valid;
    logic [3:0]  header;
    logic [31:0] data;
    if (strict_runs) begin
      strict_send(1, valid, header, data);
      rx1_valid <= valid;
      rx1_header <= header;
      rx1_data <= data;
    end else if (lane_run_length > 0) begin
      own_send(1, valid, header, data);
      rx1_valid <= valid;
      rx1_header <= header;
      rx1_data <= data;
    end else begin
      // A lane 1 that trails by more than the skew skips its valid-low cycles and sends the next word in their place
      while (lane1_valid.size() > partner.lane1_skew + 1 && lane1_valid[0] === 1'b0) begin
        void'(lane1_valid.pop_front());
        void'(lane1_header.pop_front());
        void'(lane1_data.pop_front());
      end
      if (lane1_valid.size() > partner.lane1_skew) begin
        rx1_valid <= lane1_valid.pop_front();
        rx1_header <= lane1_header.pop_front();
        rx1_data <= lane1_data.pop_front();
      end else
        rx1_valid <= 0;
    end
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
  int  entry_cycles;

  initial begin
    lfps_detect = 0;
    phy_ready = 1;
  end

  // An LFPS exchange ends U1 to U3 at the partner. Where the PHY never left P0 the transmitter simply
  // carries on, since the port's receiver kept its lock.
  function automatic void leave_sleep();
    if (clocks_on && partner.power != POWER_U0) begin
      $display("%0.3f ns: port %0d partner back in U0 after an LFPS exchange in P0", $realtime, PORT);
      partner.power = POWER_U0;
      partner.asleep = 0;
      entry_cycles = 0;
    end
  endfunction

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
    end else if (requested == 0 && clocks_on && !phy_ready && !partner.phy_ready_withheld)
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

    // The partner enters U1 on its own side once its LAU has had time to reach the port. The port
    // leaves P0 within a few reference cycles of that, so a PHY still in P0 after entry_settle cycles
    // means that the port did not follow, and the partner sleeps on with its receiver off.
    if (partner.power == POWER_ENTRY && clocks_on)
      entry_cycles++;
    else
      entry_cycles = 0;
    partner.asleep = entry_cycles >= entry_settle;

    // Answer every new LFPS burst of the port with a burst of our own, in U0 too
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
        leave_sleep();
      end
    end

    // A device with packets to send wakes a sleeping link itself
    if (((!clocks_on && partner.power == POWER_LOW) || partner.asleep) && partner.send_queue.size() > 0 && !send &&
        !initiating && !answering)
      partner.wake_requested = 1;

    // Our own wake: LFPS until the port's answer is over or has lasted our burst length
    if (partner.wake_requested && !initiating && !answering) begin
      partner.wake_requested = 0;
      initiating = 1;
      initiate_timeout = 0;
      burst_count = 0;
      lfps_detect <= 1;
      partner.wake_started_at = $realtime;
      partner.wakes_started++;
    end else if (initiating) begin
      initiate_timeout++;
      if (send)
        burst_count++;
      if (burst_count >= lfps_burst || (burst_count > 0 && !send)) begin
        lfps_detect <= 0;
        initiating = 0;
        leave_sleep();
      end else if (initiate_timeout > 400) begin
        fail($sformatf("port %0d: no LFPS answer to the device's wake", PORT));
        lfps_detect <= 0;
        initiating = 0;
      end
    end
    send_seen = send;
  end

endmodule
