# Clock slew repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

# Time at TT, the corner of the register clock slew limit
foreach lib $::env(CLOCK_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_clock_start.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

proc time_clocks { spef } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_ECO_SDC)
  set_propagated_clock [all_clocks]
}

# List the leaf nets with a register clock pin over the bound
proc slow_leaves { } {
  set leaves {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    set worst [expr { max($worst, $slew) }]
    if { $slew > $::env(CLOCK_ECO_SLEW) } {
      set name [get_full_name [get_nets -of_objects $pin]]
      if { ![dict exists $leaves $name] || [dict get $leaves $name] < $slew } {
        dict set leaves $name $slew
      }
    }
  }
  dict for {name slew} $leaves {
    puts [format "clock_eco: %s at %.1f ps" $name $slew]
  }
  return [list [dict keys $leaves] $worst]
}

time_clocks $::env(RESULTS_DIR)/clock_eco_before.spef
lassign [slow_leaves] leaves worst
puts [format "clock_eco: %d leaf nets over %s ps, worst register clock slew %.1f ps" \
  [llength $leaves] $::env(CLOCK_ECO_SLEW) $worst]

# Take the fill out, so that the moved buffers find free sites
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    odb::dbInst_destroy $inst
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

# Move each leaf's buffer to the middle of its sinks and give it the larger
# cell. The CTS left some leaf buffers at a corner of their sinks' box.
set master [[ord::get_db] findMaster $::env(CLOCK_ECO_CELL)]
set touched {}
foreach name $leaves {
  set net [$block findNet $name]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [$driver isDoNotTouch] } {
    puts "clock_eco: $name, [llength $xs] sinks, left as it is: [$driver getName] is kept from changes"
    continue
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  puts "clock_eco: $name, [llength $xs] sinks, [$driver getName] from [$driver getLocation] to $x $y"
  $driver setPlacementStatus PLACED
  $driver swapMaster $master
  $driver setLocation $x $y
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if { $pin_net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend touched [$pin_net getName]
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Route the moved buffers' nets and fill again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_clock_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

time_clocks $::env(RESULTS_DIR)/clock_eco_after.spef
lassign [slow_leaves] leaves worst
puts [format "clock_eco: after, %d leaf nets over %s ps, worst register clock slew %.1f ps" \
  [llength $leaves] $::env(CLOCK_ECO_SLEW) $worst]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
