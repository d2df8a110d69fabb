include = ["signoff/port_link.limits.toml", "signoff/port_link.common.toml", "signoff/port_link_eco1.frozen.toml"]
design = "build/eco1/designs/port_link.json"

[files]
synth = "build/port_link_eco1/synth/port_link.v"
def = "build/port_link_eco1/results/asap7/port_link/base/6_final.def"
gds = "build/port_link_eco1/results/asap7/port_link/base/6_final.gds"

# The ECO's copy built without its RTL patch has release 1.0's deskew, which
# holds the SKPEND lane and gives up when the other lane lost its SKPEND
[[fault]]
name = "eco1_give_up"
build = "make eco-source ECO_PATCHES=eco/eco1/bench.patch"
fails = "bench"
