# Checks shared by release 1.0 and its ECOs

# The timing audit at func/SS runs on one thread and, with the partition's
# sign-off and own checks beside it, took over the 60-minute time-out on
# this machine (about 70 minutes, at 1,539 of 1,841 ports of its second
# census when it was stopped). The time-out is 20 minutes a tool times the
# patience (patience 3 gave the 60 minutes that stopped it). A machine at half
# the speed needs about 140 minutes; patience 10 allows 200.
patience = 10

# Full load of the workload run, between the marks that the testbench prints
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/link_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_top.shift.sdc"]

# The interrupt is an APB output.
[[timing.port]]
name = "apb_irq"
modes = ["func"]
output_ns = [0.0, 5.0]

# The tester drives and samples every data pin on scan_clk during shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Payload banks and header-store halves, with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]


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
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and no writable field reaches above bit 23, so the byte lanes' low address bits and the top write byte are ignored, as the register map says"

# Clock crossings of the top's own logic
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ref_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.ref_rst_n"]
modes = ["func"]
reason = "each partition takes the pin resets at its own pins and releases them through its own two-flop synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "the pin resets assert at once and are released through their own two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_request", "u_registers.core_ack", "u_registers.core_ready", "u_registers.core_interrupt_n"]
reason = "the register handshake's request and acknowledge, the core-ready level and the interrupt, each through its own sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_registers.request_address", "u_registers.request_data", "u_registers.request_write", "u_registers.core_reply"]
reason = "held from the request until its acknowledge returns, and taken only while the synchronized request or acknowledge is up"
