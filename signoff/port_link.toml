include = "signoff/port_link.limits.toml"
design = "designs/port_link.json"

[files]
synth = "build/port_link/synth/port_link.v"
def = "build/port_link/results/asap7/port_link/base/6_final.def"
gds = "build/port_link/results/asap7/port_link/base/6_final.gds"

# Full load of the workload run, between the marks that the testbench prints
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/port_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_link.shift.sdc"]

# Port budgets of the partition. The top's PIPE wires, from the pin row right
# below the partition, take 50 ps of the PHY's window. The core interface
# leaves the top 40% of the cycle on each side, and the sideband takes the
# PHY's 20 ns plus 2 ns of wire across the top.
[[timing.port]]
name = ["pipe_rx*_data", "pipe_rx*_header", "pipe_rx*_valid"]
modes = ["func"]
input_ns = [0.15, 1.35]
against = "pin"

[[timing.port]]
name = ["pipe_tx*_data", "pipe_tx*_header", "pipe_tx*_valid"]
modes = ["func"]
output_ns = [-0.2, 1.35]
against = "pin"

[[timing.port]]
name = ["rx_word_*", "tx_word_*", "retry_*", "credit_return_*", "config_*", "status_*", "wake_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# The tester drives and samples every data pin on scan_clk during shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and chained after global placement"
