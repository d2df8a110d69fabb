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

# The delay cells that a chain takes, with each one's least delay at FF and
# largest at SS on the top's pad loads, and its area
set hold_cells {}
foreach cell $::env(TOP_PAD_HOLD_CELLS) fast $::env(TOP_PAD_HOLD_FAST) slow $::env(TOP_PAD_HOLD_SLOW) {
  set master [[ord::get_db] findMaster $cell]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  lappend hold_cells [list $cell $fast $slow $area]
}

# The chain of fewest delay cells that covers the need at FF and leaves the
# setup margin at SS, the smallest area among those. An end without setup
# for any such chain takes plain buffers, which cost far less at SS for
# each ps at FF.
proc pad_chain { need setup } {
  set chains [list [list {} 0 0 0]]
  for { set length 1 } { $length <= $::env(TOP_PAD_MAX_CHAIN) } { incr length } {
    set longer {}
    set best {}
    foreach chain $chains {
      lassign $chain cells fast slow area
      set first [expr { [llength $cells] ? [lsearch -exact -index 0 $::hold_cells [lindex $cells end]] : 0 }]
      foreach hold_cell [lrange $::hold_cells $first end] {
        lassign $hold_cell cell cell_fast cell_slow cell_area
        set next [list [concat $cells $cell] [expr { $fast + $cell_fast }] [expr { $slow + $cell_slow }] \
          [expr { $area + $cell_area }]]
        lappend longer $next
        if { [lindex $next 1] >= $need && $setup >= [lindex $next 2] + $::env(TOP_PAD_SETUP_MARGIN)
             && ($best eq {} || [lindex $next 3] < [lindex $best 3]) } {
          set best $next
        }
      }
    }
    if { $best ne {} } {
      return [list [lindex $best 0] [lindex $best 2] 0]
    }
    set chains $longer
  }
  set count [expr { int(ceil(double($need) / $::env(TOP_PAD_FAST_DELAY))) }]
  return [list [lrepeat $count $::env(TOP_PAD_CELL_FAST)] [expr { $count * $::env(TOP_PAD_FAST_SLOW_DELAY) }] 1]
}

set touched {}
set pads 0
set fast_ends 0
foreach end $ends {
  lassign $end name need setup scene
  lassign [pad_chain $need $setup] cells slow fast
  incr fast_ends $fast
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
