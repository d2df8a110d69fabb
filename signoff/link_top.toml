include = "signoff/link_top.limits.toml"
design = "designs/link_top.json"

[files]
synth = "build/link_top/synth/link_top.v"
def = "build/link_top/results/asap7/link_top/base/6_final.def"
gds = "build/link_top/results/asap7/link_top/base/6_final.gds"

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

# The partition, hardened once and placed eight times
[[macro]]
name = "port_link"
lef = "build/port_link/port_link.lef"
gds = "build/port_link/results/asap7/port_link/base/6_final.gds"
lib = { slow = "build/port_link/port_link_slow.lib", typical = "build/port_link/port_link_typical.lib", fast = "build/port_link/port_link_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and chained after global placement"
