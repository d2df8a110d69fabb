{
  "top": "port_link",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sync_bit.v",
    "rtl/port_link/crc16_step.v",
    "rtl/port_link/crc32_step.v",
    "rtl/port_link/crc5_word.v",
    "rtl/port_link/elastic_buffer.v",
    "rtl/port_link/lane_receiver.v",
    "rtl/port_link/link_power.v",
    "rtl/port_link/link_tracker.v",
    "rtl/port_link/port_clocking.v",
    "rtl/port_link/port_config.v",
    "rtl/port_link/port_link.v",
    "rtl/port_link/ref_controller.v",
    "rtl/port_link/rx_cdc_fifo.v",
    "rtl/port_link/rx_deskew_bond.v",
    "rtl/port_link/rx_framer.v",
    "rtl/port_link/scrambler_lfsr.v",
    "rtl/port_link/skp_control.v",
    "rtl/port_link/tx_cdc_fifo.v",
    "rtl/port_link/tx_framer.v",
    "rtl/port_link/tx_lane_path.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pipe_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "ref_clk", "period_ns": 41.667, "target_ns": 41.667},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ref_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "port_link_tb",
    "files": [
      "tb/link_pkg.sv",
      "tb/partner_pkg.sv",
      "tb/usb_port_model.sv",
      "tb/port_engine_model.sv",
      "tb/port_link_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +scan_clk",
      "+test=retry +seed=2 +scan_clk",
      "+test=timers +seed=8 +scan_clk",
      "+test=crc +seed=3 +scan_clk",
      "+test=skp +ppm=300 +skew=1 +phase_ps=1500 +cluster=3 +seed=4 +scan_clk",
      "+test=skp +ppm=-300 +skew=3 +phase_ps=300 +seed=5 +scan_clk",
      "+test=skp +ppm=-300 +skew=2 +phase_ps=2100 +cluster=8 +seed=9 +scan_clk",
      "+test=resets +seed=6 +scan_clk",
      "+test=power +seed=7 +scan_clk",
      "+test=skpend +ppm=300 +skew=7 +phase_ps=2700 +seed=10 +scan_clk",
      "+test=skpend +ppm=-300 +skew=7 +phase_ps=1200 +seed=11 +scan_clk",
      "+test=skpend +ppm=300 +skew=6 +phase_ps=600 +cluster=4 +seed=12 +scan_clk"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/link_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/port_link/config.mk", "sdc": ["constraints/port_link.func.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
