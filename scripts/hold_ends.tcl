# Ends short of hold in one mode at one corner

proc say { message } {
  puts "hold_ends: $message"
}
proc fail { message } {
  say "FAIL $message"
  exit 1
}

set database $::env(HOLD_ENDS_DB)
set spef $::env(HOLD_ENDS_SPEF)

# Extract the routed wires once; the platform's rules hold one model, which
# every corner takes
if { $::env(HOLD_ENDS_STEP) eq "extract" } {
  if { ![file isfile $database] } {
    fail "missing input $database"
  }
  read_db $database
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef.part
  file rename -force $spef.part $spef
  say "parasitics in $spef"
  exit 0
}

set sdc $::env(HOLD_ENDS_SDC)
set libraries $::env(HOLD_ENDS_LIBS)
set margin $::env(HOLD_ENDS_MARGIN)
set scene $::env(HOLD_ENDS_SCENE)
foreach path [concat [list $database $spef $sdc] $libraries] {
  if { ![file isfile $path] } {
    fail "missing input $path"
  }
}

# Read the corner's libraries alone, and the wires before the constraints,
# which place the port delays at the mean clock arrival
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every end short of the margin, with its setup slack at this corner
set output [open $::env(HOLD_ENDS_OUT).part w]
puts $output [join { pin hold_slack setup_slack scene } \t]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set setup inf
  set late [find_timing_paths -path_delay max -to $pin]
  if { [llength $late] } {
    set setup [format %.2f [get_property [lindex $late 0] slack]]
  }
  puts $output [join [list [get_full_name $pin] [format %.2f [get_property $path slack]] $setup $scene] \t]
  incr count
}
close $output
file rename -force $::env(HOLD_ENDS_OUT).part $::env(HOLD_ENDS_OUT)
say "$scene: $count ends short of $margin ps of hold"

# Every end under the setup bound at this corner, so that a pad is judged
# by its setup slack at every corner and not only where hold is short
set bound $::env(HOLD_ENDS_SETUP_BOUND)
set output [open $::env(HOLD_ENDS_OUT).setup.part w]
puts $output [join { pin setup_slack scene } \t]
set count 0
foreach path [find_timing_paths -path_delay max -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  puts $output [join [list [get_full_name $pin] [format %.2f [get_property $path slack]] $scene] \t]
  incr count
}
close $output
file rename -force $::env(HOLD_ENDS_OUT).setup.part $::env(HOLD_ENDS_OUT).setup
say "$scene: $count ends under $bound ps of setup"
