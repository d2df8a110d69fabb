# Timing modes before global routing

# Add the scan shift mode, so that the repair after global routing keeps its hold
source [file join [file dirname [info script]] modes.tcl]
read_modes -placement
