{
  "top": "link_top",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/regfile_128x64.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sync_bit.v",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeregfile_128x64.v",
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
    "rtl/port_link/tx_lane_path.v",
    "rtl/link_top/apb_registers.v",
    "rtl/link_top/engine_receive.v",
    "rtl/link_top/engine_transmit.v",
    "rtl/link_top/fabric_link.v",
    "rtl/link_top/header_store.v",
    "rtl/link_top/link_top.v",
    "rtl/link_top/payload_pool.v",
    "rtl/link_top/pool_bank.v",
    "rtl/link_top/pool_pair.v",
    "rtl/link_top/port_engine.v",
    "rtl/link_top/port_registers.v",
    "rtl/link_top/retry_staging.v",
    "rtl/link_top/round_robin_arbiter.v",
    "rtl/link_top/top_clocking.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "ref_clk", "period_ns": 41.667, "target_ns": 41.667},
    {"port": "pipe0_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe0_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe0_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "pipe1_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe1_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe1_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "pipe2_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe2_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe2_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "pipe3_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe3_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe3_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "pipe4_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe4_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe4_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "pipe5_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe5_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe5_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "pipe6_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe6_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe6_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "pipe7_rx0_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe7_rx1_clk", "period_ns": 3.199, "target_ns": 3.199},
    {"port": "pipe7_tx_clk", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false},
    {"port": "ref_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "link_top_tb",
    "files": [
      "tb/link_pkg.sv",
      "tb/partner_pkg.sv",
      "tb/usb_port_model.sv",
      "tb/soc_fabric_model.sv",
      "tb/apb_master_model.sv",
      "tb/link_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=retry +seed=2",
      "+test=timers +seed=3",
      "+test=crc +seed=4",
      "+test=skp +seed=5",
      "+test=core_reset +seed=6",
      "+test=other_resets +seed=7",
      "+test=power +seed=8",
      "+test=contention +seed=9",
      "+test=stall +seed=10",
      "+test=u1_work +seed=12",
      "+test=core_pulse +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/link_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "port_link"],
  "platform": "asap7",
  "flow": {"config": "flow/link_top/config.mk", "sdc": ["constraints/link_top.func.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
