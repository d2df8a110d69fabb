// Receive path harness for the SKP envelope

`timescale 1ns/1ps

module skp_envelope_tb #(
    parameter int DEPTH = 16
);

  // Settings
  int ppm = 300;
  int skew = 0;
  int cluster = 1;
  int lane0_run_phase = 0;
  int lane1_run_phase = 0;
  int phase_ps = 1700;
  int idle_blocks = 240;
  int run_us = 60;
  bit trace = 0;
  longint rx_period_fs;
  int tx_period_ps = 3200;

  logic tx_clock = 0;
  logic rx0_clock = 0;
  logic rx1_clock = 0;
  logic tx_reset = 1;
  logic rx0_reset = 1;
  logic rx1_reset = 1;
  bit   sending = 0;

  initial begin
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("cluster=%d", cluster));
    void'($value$plusargs("lane0_run_phase=%d", lane0_run_phase));
    void'($value$plusargs("lane1_run_phase=%d", lane1_run_phase));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("idle_blocks=%d", idle_blocks));
    void'($value$plusargs("run_us=%d", run_us));
    trace = $test$plusargs("trace");
    rx_period_fs = longint'(3.2e6 / (1.0 + ppm * 1.0e-6));
    $display("skp harness: depth %0d, %0d ppm, runs of %0d, lane 1 starting %0d valid cycles after lane 0, lane 0 run phase %0d, lane 1 run phase %0d",
             DEPTH, ppm, cluster, skew, lane0_run_phase, lane1_run_phase);
  end

  // Clocks
  initial begin
    #1;
    forever begin
      #((tx_period_ps / 2) * 1ps) tx_clock = 1;
      #((tx_period_ps - tx_period_ps / 2) * 1ps) tx_clock = 0;
    end
  end

  // Round each half period to whole picoseconds from a running count, so the mean period is exact
  longint elapsed_fs[2] = '{0, 0};
  longint elapsed_ps[2] = '{0, 0};

  function automatic longint half_ps(input int lane, input bit second);
    longint step;
    elapsed_fs[lane] += second ? rx_period_fs - rx_period_fs / 2 : rx_period_fs / 2;
    step = (elapsed_fs[lane] + 500) / 1000 - elapsed_ps[lane];
    elapsed_ps[lane] += step;
    return step;
  endfunction

  initial begin
    #1;
    forever begin
      #(half_ps(0, 0) * 1ps) rx0_clock = 1;
      #(half_ps(0, 1) * 1ps) rx0_clock = 0;
    end
  end

  initial begin
    #1;
    #(phase_ps * 1ps);
    forever begin
      #(half_ps(1, 0) * 1ps) rx1_clock = 1;
      #(half_ps(1, 1) * 1ps) rx1_clock = 0;
    end
  end

  initial begin
    #100;
    tx_reset = 0;
    rx0_reset = 0;
    rx1_reset = 0;
    #50;
    sending = 1;
  end

  // Scramble one word, bit 0 first
  function automatic logic [31:0] scramble(inout logic [22:0] lfsr, input logic [31:0] data);
    logic [31:0] result;
    logic        feedback;
    for (int i = 0; i < 32; i++) begin
      result[i] = data[i] ^ lfsr[22];
      feedback = lfsr[22] ^ lfsr[20] ^ lfsr[15] ^ lfsr[7] ^ lfsr[4] ^ lfsr[1];
      lfsr = {lfsr[21:0], feedback};
    end
    return result;
  endfunction

  // Transmitter: idle blocks first, a SKP ordered set after every 40 data blocks; data words carry their index
  localparam logic [31:0] SKP_WORD = 32'hCCCC_CCCC;
  longint      word_index = 0;
  int          position = 0;
  int          data_blocks = 0;
  int          blocks = 0;
  bit          block_skp = 0;
  logic [22:0] lfsr[2] = '{23'h1DBFBC, 23'h1DBFBC};
  logic [3:0]  queue_header[2][$];
  logic [31:0] queue_data[2][$];
  longint      first_counted = -1;

  task automatic make_pair();
    logic [3:0]  header;
    logic [31:0] data;
    if (position == 0) begin
      block_skp = data_blocks >= 40;
      if (block_skp)
        data_blocks = 0;
      else
        data_blocks++;
      blocks++;
    end
    header = position != 0 ? 4'd0 : block_skp ? 4'b0011 : 4'b1100;
    for (int lane = 0; lane < 2; lane++) begin
      if (!block_skp)
        data = scramble(lfsr[lane], {lane[0], word_index[30:0]});
      else if (position == 3)
        data = {1'b0, lfsr[lane], 8'h33};
      else
        data = SKP_WORD;
      queue_header[lane].push_back(header);
      queue_data[lane].push_back(data);
    end
    if (!block_skp) begin
      if (blocks > idle_blocks && first_counted < 0)
        first_counted = word_index;
      word_index++;
    end
    position = (position + 1) % 4;
  endtask

  // Lanes: valid is low only in the lane's own runs of cluster cycles, one every 33 * cluster cycles. Lane
  // k's n-th valid cycle carries its word n, and lane 1 starts once lane 0 has sent skew + 1 words. A pair is
  // made whenever the lane that runs ahead has no word left.
  longint      lane_cycles[2] = '{0, 0};
  longint      lane_sent[2] = '{0, 0};
  bit          lane_started[2] = '{0, 0};
  logic [31:0] pipe_data[2];
  logic [3:0]  pipe_header[2];
  logic        pipe_valid[2] = '{0, 0};

  task automatic lane_send(input int lane);
    bit low;
    lane_cycles[lane]++;
    low = ((lane_cycles[lane] + (lane == 1 ? lane1_run_phase : lane0_run_phase)) % (33 * cluster)) < cluster;
    pipe_valid[lane] <= 0;
    pipe_header[lane] <= 0;
    if (low)
      return;
    if (!lane_started[lane]) begin
      if (lane == 1 && lane_sent[0] <= skew)
        return;
      lane_started[lane] = 1;
    end
    if (queue_header[lane].size() == 0)
      make_pair();
    pipe_valid[lane] <= 1;
    pipe_header[lane] <= queue_header[lane].pop_front();
    pipe_data[lane] <= queue_data[lane].pop_front();
    lane_sent[lane]++;
  endtask

  always @(posedge rx0_clock) if (sending) lane_send(0);
  always @(posedge rx1_clock) if (sending) lane_send(1);

  // Receive path, wired as in the partition
  wire        lane0_locked;
  wire        lane1_locked;
  wire        lane0_write_valid;
  wire [31:0] lane0_write_data;
  wire [1:0]  lane0_write_kind;
  wire        lane1_write_valid;
  wire [31:0] lane1_write_data;
  wire [1:0]  lane1_write_kind;
  wire        lane0_read_valid;
  wire [31:0] lane0_read_data;
  wire [1:0]  lane0_read_kind;
  wire        lane1_read_valid;
  wire [31:0] lane1_read_data;
  wire [1:0]  lane1_read_kind;
  wire        lane0_hold;
  wire        lane1_hold;
  wire [4:0]  lane0_fill;
  wire [4:0]  lane1_fill;
  wire        read_enable;
  wire        skp_add;
  wire        skp_drop;
  wire [4:0]  restart_skip;
  wire        ordered_set_end;
  wire        lanes_bonded;
  wire        bond_valid;
  wire [63:0] bond_data;

  lane_receiver u_lane0 (
      .clock          (rx0_clock),
      .reset          (rx0_reset),
      .pipe_rx_data   (pipe_data[0]),
      .pipe_rx_header (pipe_header[0]),
      .pipe_rx_valid  (pipe_valid[0]),
      .lane_locked    (lane0_locked),
      .write_valid    (lane0_write_valid),
      .write_data     (lane0_write_data),
      .write_kind     (lane0_write_kind)
  );

  lane_receiver u_lane1 (
      .clock          (rx1_clock),
      .reset          (rx1_reset),
      .pipe_rx_data   (pipe_data[1]),
      .pipe_rx_header (pipe_header[1]),
      .pipe_rx_valid  (pipe_valid[1]),
      .lane_locked    (lane1_locked),
      .write_valid    (lane1_write_valid),
      .write_data     (lane1_write_data),
      .write_kind     (lane1_write_kind)
  );

  wire lane0_ready = ((lane0_fill != 5'd0) & (lane0_fill <= DEPTH)) | lane0_hold;
  wire lane1_ready = ((lane1_fill != 5'd0) & (lane1_fill <= DEPTH)) | lane1_hold;
  wire read_allow  = lane0_ready & lane1_ready;

  elastic_buffer #(.ELASTIC_DEPTH(DEPTH)) u_elastic0 (
      .write_clock (rx0_clock),
      .write_reset (rx0_reset),
      .write_valid (lane0_write_valid),
      .write_data  (lane0_write_data),
      .write_kind  (lane0_write_kind),
      .read_clock  (tx_clock),
      .read_reset  (tx_reset),
      .read_enable (read_enable),
      .read_hold   (lane0_hold),
      .read_allow  (read_allow),
      .skp_add     (skp_add),
      .skp_drop    (skp_drop),
      .restart_skip(restart_skip),
      .read_valid  (lane0_read_valid),
      .read_data   (lane0_read_data),
      .read_kind   (lane0_read_kind),
      .fill        (lane0_fill)
  );

  elastic_buffer #(.ELASTIC_DEPTH(DEPTH)) u_elastic1 (
      .write_clock (rx1_clock),
      .write_reset (rx1_reset),
      .write_valid (lane1_write_valid),
      .write_data  (lane1_write_data),
      .write_kind  (lane1_write_kind),
      .read_clock  (tx_clock),
      .read_reset  (tx_reset),
      .read_enable (read_enable),
      .read_hold   (lane1_hold),
      .read_allow  (read_allow),
      .skp_add     (skp_add),
      .skp_drop    (skp_drop),
      .restart_skip(restart_skip),
      .read_valid  (lane1_read_valid),
      .read_data   (lane1_read_data),
      .read_kind   (lane1_read_kind),
      .fill        (lane1_fill)
  );

  skp_control #(.ELASTIC_DEPTH(DEPTH)) u_skp_control (
      .clock           (tx_clock),
      .reset           (tx_reset),
      .lane0_fill      (lane0_fill),
      .lane1_fill      (lane1_fill),
      .ordered_set_end (ordered_set_end),
      .bonded          (lanes_bonded),
      .read_enable     (read_enable),
      .skp_add         (skp_add),
      .skp_drop        (skp_drop),
      .restart_skip    (restart_skip)
  );

  rx_deskew_bond #(.ELASTIC_DEPTH(DEPTH)) u_deskew (
      .clock           (tx_clock),
      .reset           (tx_reset),
      .lane0_valid     (lane0_read_valid),
      .lane0_data      (lane0_read_data),
      .lane0_kind      (lane0_read_kind),
      .lane0_hold      (lane0_hold),
      .lane1_valid     (lane1_read_valid),
      .lane1_data      (lane1_read_data),
      .lane1_kind      (lane1_read_kind),
      .lane1_hold      (lane1_hold),
      .ordered_set_end (ordered_set_end),
      .bonded          (lanes_bonded),
      .bond_valid      (bond_valid),
      .bond_data       (bond_data)
  );

  // Check the bonded pairs: both halves carry the same index, one more than the last
  longint last_index = -1;
  int     pairs = 0;
  int     damaged = 0;
  int     lost = 0;
  int     restarts = 0;
  int     give_ups = 0;
  int     adds = 0;
  int     drops = 0;
  int     skipped = 0;
  int     sets = 0;
  int     peak_fill = 0;
  bit     counting = 0;

  always @(posedge tx_clock) begin
    if (!tx_reset) begin
      if (bond_valid) begin
        if (bond_data[31] !== 1'b0 || bond_data[63] !== 1'b1 || bond_data[30:0] !== bond_data[62:32]) begin
          if (counting) begin
            damaged++;
            if (damaged <= 5)
              $display("%0.3f ns: damaged pair %h", $realtime, bond_data);
          end
        end else begin
          if (!counting && first_counted >= 0 && bond_data[30:0] >= first_counted[30:0])
            counting = 1;
          if (counting && last_index >= 0 && longint'(bond_data[30:0]) != last_index + 1) begin
            lost += int'(longint'(bond_data[30:0]) - last_index - 1);
            if (lost <= 40)
              $display("%0.3f ns: pair %0d follows %0d", $realtime, bond_data[30:0], last_index);
          end
          last_index = bond_data[30:0];
          pairs += counting;
        end
      end
      if (skp_add && skp_drop) begin
        restarts++;
        if (restarts <= 10)
          $display("%0.3f ns: restart, fills %0d and %0d", $realtime, lane0_fill, lane1_fill);
      end
      if (counting) begin
        if (skp_add && !skp_drop) begin
          adds++;
        end else if (skp_drop && !skp_add) begin
          drops++;
        end
        if (read_enable && !u_elastic0.do_read)
          skipped++;
        if (lane0_fill <= DEPTH && lane0_fill > peak_fill)
          peak_fill = lane0_fill;
        if (lane1_fill <= DEPTH && lane1_fill > peak_fill)
          peak_fill = lane1_fill;
        if (ordered_set_end)
          sets++;
      end
      if (trace)
        $display("%0.3f ns: fills %0d %0d, read %b%b, hold %b%b, end %b, add %b, drop %b", $realtime, lane0_fill,
                 lane1_fill, u_elastic0.do_read, u_elastic1.do_read, lane0_hold, lane1_hold, ordered_set_end, skp_add,
                 skp_drop);
      if (counting && u_deskew.wait_over && (u_deskew.lane0_at || u_deskew.lane1_at) && !ordered_set_end)
        give_ups++;
    end
  end

  // Verdict
  initial begin
    longint behind;
    #1;
    #(run_us * 1us);
    behind = word_index - last_index;
    $display("%0.3f ns: %0d pairs, %0d damaged, %0d lost, %0d behind, %0d ordered sets, %0d drops, %0d adds, %0d skipped slots, %0d restarts, %0d deskew give-ups, peak fill %0d",
             $realtime, pairs, damaged, lost, behind, sets, drops, adds, skipped, restarts, give_ups, peak_fill);
    if (!counting || damaged != 0 || lost != 0 || restarts != 0 || give_ups != 0 || behind > 64)
      $display("HARNESS FAIL");
    else
      $display("HARNESS PASS");
    $finish;
  end

endmodule
