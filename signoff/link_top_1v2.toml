include = ["signoff/link_top.limits.toml", "signoff/link_top.common.toml"]
design = "build/eco1/designs/link_top.json"

# Release 1.2: a new layout of the top, with release 1.1's RTL and partition
[files]
synth = "build/link_top_1v2/synth/link_top.v"
def = "build/link_top_1v2/results/asap7/link_top/base/6_final.def"
gds = "build/link_top_1v2/results/asap7/link_top/base/6_final.gds"

# Release 1.1's partition, placed eight times
[[macro]]
name = "port_link"
lef = "build/port_link_eco1/views/port_link.lef"
gds = "build/port_link_eco1/views/port_link.gds"
lib = { slow = "build/port_link_eco1/views/port_link_ss.lib", typical = "build/port_link_eco1/views/port_link_tt.lib", fast = "build/port_link_eco1/views/port_link_ff.lib" }

# The recovery keeps release 1.1's die, so it may spend no more cell area and
# no more power than release 1.1's top (runs 47 and 39)
[[goal]]
figure = "cell_area_um2"
max = 17062

# Release 1.2's bound on the top's placed standard cells, taps, fill and
# decaps apart (111,311 in release 1.1)
[[goal]]
figure = "placed_cells"
max = 90000

[[goal]]
figure = "power_mw"
max = 142.0

# The SoC's abstract of the block stays as released
[frozen]
start = "build/link_top/results/asap7/link_top/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 lays out the top's own cells again inside release 1.1's die, with its pins where they were"
