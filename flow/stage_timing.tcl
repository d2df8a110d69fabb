# Timing settings of every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# Apply the 5% OCV derates here, since the flow's copies of the SDC leave them out
set_timing_derate -early 0.95
set_timing_derate -late 1.05
