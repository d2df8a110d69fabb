include = ["signoff/link_top.limits.toml", "signoff/link_top.common.toml"]
design = "designs/link_top.json"

[files]
synth = "build/link_top/synth/link_top.v"
def = "build/link_top/results/asap7/link_top/base/6_final.def"
gds = "build/link_top/results/asap7/link_top/base/6_final.gds"

# The partition, hardened once and placed eight times
[[macro]]
name = "port_link"
lef = "build/port_link/views/port_link.lef"
gds = "build/port_link/views/port_link.gds"
lib = { slow = "build/port_link/views/port_link_ss.lib", typical = "build/port_link/views/port_link_tt.lib", fast = "build/port_link/views/port_link_ff.lib" }

