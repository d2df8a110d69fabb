# Checks shared by release 1.0 and its ECOs

# Full load of the workload run, between the marks that the testbench prints
[power]
workload = "test=workload,scan_clk"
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

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, so that the shifted bit is held for half a cycle"

[[allow]]
what = "unread_input"
names = ["retry_return_data[115]", "retry_return_data[116]", "retry_return_data[117]", "retry_return_data[118]", "retry_return_data[119]", "retry_return_data[120]", "retry_return_data[121]", "retry_return_data[122]", "retry_return_data[123]", "retry_return_data[124]", "retry_return_data[125]", "retry_return_data[126]", "retry_return_data[127]"]
reason = "the partition replays a retry entry without its delayed bit and LCW CRC-5, which the transmit framer makes anew"

# Clock crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "the pin resets assert at once and are released through their own two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_clocking.core_link_reset", "u_clocking.host_wake", "u_clocking.link_reset_core",
    "u_clocking.phy_reset_request", "u_clocking.rx0_dropped", "u_clocking.rx1_dropped",
    "u_clocking.rx0_reset_taken", "u_clocking.rx1_reset_taken", "u_clocking.tx_reset_taken",
    "u_config.command_request", "u_config.limits_request", "u_config.u1_enable", "u_config.u2_enable",
    "u_link_power.entry_done", "u_link_power.link_quiet", "u_link_power.partner_entry",
    "u_ref_controller.clock_request", "u_ref_controller.command_ack", "u_ref_controller.core_link_reset_ack",
    "u_ref_controller.entry_request", "u_ref_controller.limits_ack", "u_ref_controller.link_reset_request",
    "u_ref_controller.link_busy_seen", "u_ref_controller.partner_ack", "u_ref_controller.state",
    "u_lane0.lane_locked", "u_lane1.lane_locked",
    "u_rx_fifo.rx_lanes_locked",
]
gated_by = ["u_clocking.link_reset_core", "u_clocking.u_tx_reset_sync.stage2"]
reason = "levels, requests and acknowledges, each bit through its own sync_bit, which the port link reset of its own clock clears"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_rx_fifo.write_gray", "u_rx_fifo.read_gray",
    "u_elastic0.write_gray", "u_elastic1.write_gray",
]
gated_by = ["u_clocking.link_reset_core", "u_clocking.u_tx_reset_sync.stage2"]
reason = "Gray pointers of the clock-crossing FIFOs and elastic buffers, one sync_bit a bit, cleared by the port link reset of the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.words", "u_rx_fifo.words", "u_elastic0.entries", "u_elastic1.entries"]
reason = "a FIFO word is read only once the synchronized write pointer covers it"

[[crossing]]
scheme = "qualified"
from = [
    "u_config.u1_inactivity_limit", "u_config.u2_inactivity_limit", "u_config.lfps_response_limit",
    "u_config.lfps_burst_length", "u_config.exit_limit", "u_config.command_suspend", "u_config.command_resume",
    "u_link_power.partner_target", "u_link_power.entry_accepted", "u_link_power.entry_unanswered",
    "u_ref_controller.entry_target",
]
reason = "held while the synchronized request that announces them is up, and taken only then"
