include = ["signoff/link_top.limits.toml", "signoff/link_top.common.toml"]
design = "build/eco1/designs/link_top.json"

# The top's own layout is release 1.0's, given as the database of its DEF
# read with the patched partition's abstract; the merged GDS is new
[files]
synth = "build/link_top/synth/link_top.v"
odb = "build/link_top_eco1/results/asap7/link_top/base/6_final.eco.odb"
gds = "build/link_top_eco1/results/asap7/link_top/base/6_final.gds"

# The partition after the ECO, still placed eight times
[[macro]]
name = "port_link"
lef = "build/port_link_eco1/views/port_link.lef"
gds = "build/port_link_eco1/views/port_link.gds"
lib = { slow = "build/port_link_eco1/views/port_link_ss.lib", typical = "build/port_link_eco1/views/port_link_tt.lib", fast = "build/port_link_eco1/views/port_link_ff.lib" }

# Nothing of the top's own layout may change: the ECO is inside the partition
[frozen]
start = "build/link_top/results/asap7/link_top/base/6_final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO changes only the partition's logic, inside its outline and behind its pins; the top is judged again with the partition's new views"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
