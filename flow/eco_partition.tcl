# Functional ECO on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc say { message } {
  puts "eco: $message"
  puts $::report $message
}

# Start incremental global routing before any edit, so that it sees them
global_route -start_incremental

# Names of the released cells, to tell the ECO's own from them later
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Patch the netlist
source $::env(ECO_PATCH_TCL)
say "netlist patch: [llength $eco_new_insts] cells added, [llength $eco_removed_insts] removed, [llength $eco_touched_nets] nets touched"

# Remove nets that the sweep left without pins
set emptied 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr emptied
  }
}
say "nets left without pins and removed: $emptied"

# Record the fill and take it out, so that the new cells find free sites
set fills {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    set box [$inst getBBox]
    lappend fills [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] \
                     [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
foreach fill $fills {
  odb::dbInst_destroy [$block findInst [lindex $fill 0]]
}
say "fill and decap cells taken out: [llength $fills]"

# Hold every other cell in place
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $eco_new_insts [$inst getName]] < 0 } {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

# Start each new cell at the centre of the placed cells that it connects to.
# A cell that connects only to other new cells waits for them.
set unplaced $eco_new_insts
while { [llength $unplaced] > 0 } {
  set waiting {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst != $inst && [$other_inst isPlaced] } {
          set location [$other_inst getLocation]
          incr sum_x [lindex $location 0]
          incr sum_y [lindex $location 1]
          incr count
        }
      }
    }
    if { $count == 0 } {
      lappend waiting $name
      continue
    }
    $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $inst setPlacementStatus PLACED
  }
  if { [llength $waiting] == [llength $unplaced] } {
    error "eco: [llength $waiting] new cells connect to no placed cell: [lrange $waiting 0 9]"
  }
  set unplaced $waiting
}

# Legalize the new cells only
detailed_placement

# Repair slew and load on the nets of the new cells. Synthesis left them
# unbuffered, and the released cells keep their sizes.
set held_names {}
foreach entry $held {
  lappend held_names [[lindex $entry 0] getName]
}
set_dont_touch [get_cells $held_names]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch [get_cells $held_names]
detailed_placement
check_placement -verbose

# List what the ECO placed: the patch's cells and the repair's buffers
set eco_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] } {
    lappend eco_cells $inst
    say [format "placed %-28s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
           [expr { [lindex [$inst getLocation] 0] / 1000.0 }] [expr { [lindex [$inst getLocation] 1] / 1000.0 }]]
  }
}
say "cells placed: [llength $eco_cells], of which [expr { [llength $eco_cells] - [llength $eco_new_insts] }] repair buffers"
foreach entry $held {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}

# Put back every fill cell that no new cell overlaps, where it was
set new_boxes {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
foreach fill $fills {
  lassign $fill name master_name x0 y0 x1 y1 orient
  set overlap 0
  foreach box $new_boxes {
    lassign $box a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      set overlap 1
      break
    }
  }
  if { $overlap } {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  incr restored
}
say "fill cells put back in place: $restored; under new cells: [llength $dropped]"

# Reroute the touched nets and every net of a new cell
set reroute $eco_touched_nets
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend reroute [$net getName]
    }
  }
}
set reroute [lsort -unique $reroute]
set rerouted 0
foreach name $reroute {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
say "nets to reroute: $rerouted"
global_route -end_incremental

# Route, then fill the gaps around the new cells
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement
global_connect

# Count what the layout gained
set added_fill 0
foreach inst [$block getInsts] {
  if { [string match ECO_FILL_* [$inst getName]] } {
    incr added_fill
  }
}
say "fill cells added around the new cells: $added_fill"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
