include = ["signoff/port_link.limits.toml", "signoff/port_link.common.toml"]
design = "designs/port_link.json"

# Release 1.5: the partition laid out again from the repaired RTL
[files]
synth = "build/port_link/synth/port_link.v"
def = "build/port_link/results/asap7/port_link/base/6_final.def"
gds = "build/port_link/results/asap7/port_link/base/6_final.gds"
