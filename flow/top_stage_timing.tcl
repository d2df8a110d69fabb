# Top timing settings of every stage

source [file join [file dirname [info script]] stage_timing.tcl]

# Estimate signal wires at what the top's long nets take once routed. On
# release 1.1's top the nets of 200 um and more ran at 71 to 76% of the
# platform's resistance per micron (a third of their length on M6 and M7)
# and at its capacitance, so repair spaced their repeaters too closely.
set_wire_rc -signal -resistance 2.40E-02 -capacitance 1.75E-01

source $::env(TOP_ROUTER_HOOKS)
skip_noise_repair
