# link_top: eight port partitions, header stores, payload pool, fabric link and APB registers
kind = "block"
kit = "asap7"
cells = 56000                  # the top's own synthesized cells, planned size corrected after synthesis:
                               # the 15,000 estimate left out the per-port line buffers and header staging

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 1.5

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pipe*_rx*_clk"
modes = ["func"]
period_ns = 3.199              # 312.5 MHz at +300 ppm
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "pipe*_tx_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 41.667
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# PIPE receive, on each lane's recovered clock; the PHY's clock is not balanced with ours
[[timing.port]]
name = ["pipe*_rx*_data", "pipe*_rx*_header", "pipe*_rx*_valid"]
modes = ["func"]
input_ns = [0.2, 1.3]
against = "pin"

# PIPE transmit, on the port's transmit clock
[[timing.port]]
name = ["pipe*_tx*_data", "pipe*_tx*_header", "pipe*_tx*_valid"]
modes = ["func"]
output_ns = [-0.2, 1.3]
against = "pin"

# fabric, both directions
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# reference sideband
[[timing.port]]
name = "sb*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_line_rate_pct"
min = 99.5

# wake from U2 on LFPS, receiver ready
[[goal]]
figure = "bench_wake_ns"
max = 500

# retry header return, absent contention
[[goal]]
figure = "bench_retry_return_cycles"
max = 7

# outline at the RTL freeze: the partition row with its channels, and the pool band north of it
[[goal]]
figure = "die_area_um2"
max = 143100
