# port_link: one USB port's link layer, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000-instance estimate

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pipe_rx*_clk"
modes = ["func"]
period_ns = 3.199              # 312.5 MHz at +300 ppm
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "pipe_tx_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 41.667
uncertainty_ns = [0.010, 0.100]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[goal]]
figure = "bench_line_rate_pct"
min = 99.5

# wake from U2 on LFPS, receiver ready
[[goal]]
figure = "bench_wake_ns"
max = 500

# outline at the RTL freeze: a 1:2 rectangle at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 5300
