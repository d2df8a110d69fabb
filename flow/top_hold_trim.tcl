# Hold strings out of the routed top

# Read the layout without constraints, which wait for its wires
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_trim_start.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set report [open $::env(TRIM_REPORT) w]

proc say { message } {
  puts "hold_trim: $message"
  puts $::report $message
}

# Read the strings that keep the margin without them, one cell a line
set list [open $::env(TRIM_LIST)]
set names [lsearch -all -inline -not -exact [split [read $list] \n] {}]
close $list
say "[llength $names] hold cells listed"

global_route -start_incremental

# Take each cell out and hand its loads to the net ahead of it. Cells of one
# string go in any order, since each joins its neighbours' nets.
set touched {}
set removed 0
set kept 0
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "hold_trim: no cell $name in the routed top"
  }
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { SIGNAL CLOCK } || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    } elseif { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  if { $input eq {} || $output eq {} } {
    error "hold_trim: $name is not a buffer between two nets"
  }
  # Keep a cell next to a port, which would otherwise meet logic with no
  # buffer between them
  if { [llength [$output getBTerms]] > 0 || [llength [$input getBTerms]] > 0 } {
    incr kept
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
  }
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  lappend touched [$input getName]
  set touched [lsearch -all -inline -not -exact $touched [$output getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
say "hold cells taken out: $removed"
say "hold cells kept next to a port: $kept"

# Route the nets that took the loads again
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "hold_trim: net $name went with a string"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
say "nets to reroute: [llength $touched]"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_trim_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Fill the sites that the cells left. Hold is timed again in every mode at
# every corner, one a session, and the ends that routing left short get
# pads in a stage of their own.
filler_placement -prefix TRIM_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
