include = ["signoff/link_top.limits.toml", "signoff/link_top.common.toml"]
design = "designs/link_top.json"

# Release 1.5: the top laid out again around the repaired partition,
# with release 1.2's flow
[files]
synth = "build/link_top_1v2/synth/link_top.v"
def = "build/link_top_1v2/results/asap7/link_top/base/6_final.def"
gds = "build/link_top_1v2/results/asap7/link_top/base/6_final.gds"

# The partition of release 1.5, placed eight times
[[macro]]
name = "port_link"
lef = "build/port_link/views/port_link.lef"
gds = "build/port_link/views/port_link.gds"
lib = { slow = "build/port_link/views/port_link_ss.lib", typical = "build/port_link/views/port_link_tt.lib", fast = "build/port_link/views/port_link_ff.lib" }

# The repairs keep release 1.2's die and its recovered size: no more cell
# area and power than release 1.1's top (runs 47 and 39), and no more placed
# standard cells than release 1.2's bound
[[goal]]
figure = "cell_area_um2"
max = 17062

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
reason = "release 1.5 lays out the top's own cells again inside the released die, with its pins where they were"
