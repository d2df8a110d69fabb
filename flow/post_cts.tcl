# Timing repair behind the clock tree

source [file join [file dirname [info script]] modes.tcl]

# Read the constraints again with the tree built. The port delays then count
# from the mean clock arrival at the registers, which the tree has just set.
read_modes -placement

# Repair setup, then hold at every corner with the flow's margins. A level
# whose hold is repaired on global routes instead gives -setup here.
set repair_args {}
if { [info exists ::env(TREE_REPAIR_ARGS)] } {
  set repair_args $::env(TREE_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
