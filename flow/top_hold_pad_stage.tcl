# Hold pads on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_pad_start.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set report [open $::env(PAD_REPORT) w]

proc say { message } {
  puts "hold_pads: $message"
  puts $::report $message
}

# Read the ends and their needs, ps over every mode and corner
set list [open $::env(PAD_LIST)]
set ends {}
foreach line [split [string trim [read $list]] \n] {
  if { $line ne "" } {
    lappend ends [split $line \t]
  }
}
close $list
say "[llength $ends] ends short of hold"

# Take the fill out, so that the pads find free sites
set fills 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    odb::dbInst_destroy $inst
    incr fills
  }
}

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}

# A chain of delay cells before each end: the large cell while the need is
# over the small one's delay, then the small one. Where the end's setup
# slack at every corner cannot carry that chain's delay at SS, a chain of
# plain buffers, which cost far less at SS for each ps at FF
proc pad_chain { need } {
  set cells {}
  set slow 0
  set remaining $need
  while { $remaining > 0 } {
    if { $remaining > $::env(TOP_PAD_SMALL_DELAY) } {
      lappend cells $::env(TOP_PAD_CELL_LARGE)
      set slow [expr { $slow + $::env(TOP_PAD_LARGE_SLOW_DELAY) }]
      set remaining [expr { $remaining - $::env(TOP_PAD_LARGE_DELAY) }]
    } else {
      lappend cells $::env(TOP_PAD_CELL_SMALL)
      set slow [expr { $slow + $::env(TOP_PAD_SMALL_SLOW_DELAY) }]
      set remaining [expr { $remaining - $::env(TOP_PAD_SMALL_DELAY) }]
    }
  }
  return [list $cells $slow]
}
proc fast_chain { need } {
  set count [expr { int(ceil(double($need) / $::env(TOP_PAD_FAST_DELAY))) }]
  return [list [lrepeat $count $::env(TOP_PAD_CELL_FAST)] [expr { $count * $::env(TOP_PAD_FAST_SLOW_DELAY) }]]
}

set touched {}
set pads 0
set fast_ends 0
foreach end $ends {
  lassign $end name need setup scene
  lassign [pad_chain $need] cells slow
  if { $setup < $slow + $::env(TOP_PAD_SETUP_MARGIN) } {
    lassign [fast_chain $need] cells slow
    incr fast_ends
  }
  if { $setup < $slow + $::env(TOP_PAD_SETUP_MARGIN) } {
    error "hold_pads: $name needs $need ps of hold ($scene) and has only $setup ps of setup for $slow ps of pads at SS"
  }
  if { [string first / $name] >= 0 } {
    set pin [get_pins $name]
  } else {
    set pin [get_ports $name]
  }
  foreach cell $cells {
    set net [get_nets -of_objects $pin]
    lappend touched [get_full_name $net]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell $cell -buffer_name hold_pad -net_name hold_pad
    incr pads
  }
  say [format "%s: %.1f ps (%s), %d cells, %.0f ps at SS against %.1f ps of setup" $name $need $scene \
    [llength $cells] $slow $setup]
}
say "$fast_ends ends padded with plain buffers for their setup at SS"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Route the pads' nets and fill again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_pad_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
say "$pads pads before [llength $ends] ends; $fills fill cells laid again"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
