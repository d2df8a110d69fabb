# Timing modes for repair

# Time every mode of the level in one session, so that repair sees the scan
# shift paths too, which the flow's copy of the constraints leaves out. Each
# extra mode gets a scene at each corner, and its wires are estimated before
# its constraints are read, since they place the port delays at the mean
# clock arrival.
proc read_modes { parasitics } {
  set ::clock_tree_built 1
  set main [lindex [split [file tail $::env(MODE_SDC_FILE)] .] end-1]
  set_mode $main
  read_sdc -mode $main $::env(MODE_SDC_FILE)
  foreach sdc $::env(OTHER_MODE_SDC_FILES) {
    set mode [lindex [split [file tail $sdc] .] end-1]
    set_mode $mode
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    estimate_parasitics $parasitics
    read_sdc -mode $mode $sdc
    puts "modes: $mode from $sdc"
  }
  set_mode $main
  estimate_parasitics $parasitics
}
