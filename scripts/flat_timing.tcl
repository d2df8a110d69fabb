# Flat timing across the hierarchy

# Write the top's netlist and its wires estimated from a stage before
# routing, when asked, for a flat run ahead of the routed top
if { [info exists ::env(FLAT_ESTIMATE_DB)] } {
  read_db $::env(FLAT_ESTIMATE_DB)
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  source $::env(FLAT_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  write_verilog $::env(FLAT_TOP_NETLIST)
  puts "flat_timing: wrote $::env(FLAT_TOP_NETLIST) and $::env(FLAT_TOP_SPEF)"
  exit 0
}

set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set top_wires $::env(FLAT_TOP_WIRES)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)

# Stop on a missing partition, and fall back to it alone without a top
foreach path [concat $::env(FLAT_LIBS) $partition_netlist $partition_spef] {
  if { ![file exists $path] } {
    puts "flat_timing: FAIL missing input $path"
    puts "FIGURE flat_timing_failed missing"
    exit 1
  }
}
set flat [expr { [file exists $top_netlist] && [file exists $top_spef] }]
if { $flat } {
  puts "flat_timing: $corner, link_top with every partition copy flat, top wires $top_wires"
} else {
  puts "flat_timing: INCOMPLETE the top has no netlist with parasitics ($top_netlist, $top_spef),"
  puts "flat_timing: so only the partition is timed alone at $corner; nothing across the hierarchy is checked"
}

# Read the corner's libraries and the netlists
suppress_msg 1212 1010
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
if { $flat } {
  puts "flat_timing: reading $top_netlist"
  read_verilog $top_netlist
}
puts "flat_timing: reading $partition_netlist"
read_verilog $partition_netlist
if { $flat } {
  link_design link_top
} else {
  link_design port_link
}

# Read the wires, the partition's once for every copy
set copies {}
if { $flat } {
  read_spef $top_spef
  foreach copy [get_cells -filter "ref_name == port_link" *] {
    lappend copies [get_name $copy]
    puts "flat_timing: reading $partition_spef for [get_name $copy]"
    read_spef -path [get_name $copy] $partition_spef
  }
  if { [llength $copies] == 0 } {
    puts "flat_timing: FAIL no partition copy in link_top"
    puts "FIGURE flat_timing_failed missing"
    exit 1
  }
} else {
  read_spef $partition_spef
}

# Constrain the level with its functional constraints and propagated clocks
set ::clock_tree_built 1
read_sdc [expr { $flat ? $::env(FLAT_SDC) : $::env(FLAT_PARTITION_SDC) }]
set_propagated_clock [all_clocks]

# The top's constraints see each partition as a block, so bound the
# crossings inside every copy as the partition's own constraints do
if { $flat } {
  foreach copy $copies {
    set port [string range $copy end end]
    set core [get_clocks core_clk]
    set transmit [get_clocks pipe${port}_tx_clk]
    set lanes [get_clocks "pipe${port}_rx0_clk pipe${port}_rx1_clk"]
    set reference [get_clocks ref_clk]
    foreach { from to bound } [list $core $transmit 1000 $transmit $core 1000 $core $lanes 1000 \
                                  $lanes $core 1000 $lanes $transmit 3199 $core $reference 1000 \
                                  $reference $core 1000] {
      set_max_delay $bound -ignore_clock_latency -from $from -to $to
      set_false_path -hold -from $from -to $to
    }
  }
}

# Worst and total slack of each path group
proc group_slack { group kind } {
  set paths [find_timing_paths -path_delay $kind -path_group [list $group] -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr { $total + [get_property $path slack] }]
  }
  if { [llength $paths] } {
    return [list [get_property [lindex $paths 0] slack] $total [llength $paths]]
  }
  set worst [find_timing_paths -path_delay $kind -path_group [list $group] -group_path_count 1]
  if { [llength $worst] == 0 } {
    return [list "" 0.0 0]
  }
  return [list [get_property [lindex $worst 0] slack] 0.0 0]
}

set failed 0
set setup_sum 0.0
set hold_sum 0.0
puts [format "\n%-20s %10s %10s %6s %10s %10s %6s" group "setup WNS" "setup TNS" fails "hold WNS" "hold TNS" fails]
foreach group [lsort [sta::path_group_names]] {
  lassign [group_slack $group max] setup setup_total setup_count
  lassign [group_slack $group min] hold hold_total hold_count
  set setup_sum [expr { $setup_sum + $setup_total }]
  set hold_sum [expr { $hold_sum + $hold_total }]
  if { $setup eq "" && $hold eq "" } {
    continue
  }
  puts [format "%-20s %10s %10.1f %6d %10s %10.1f %6d" $group \
    [expr { $setup eq "" ? "-" : [format %.1f $setup] }] $setup_total $setup_count \
    [expr { $hold eq "" ? "-" : [format %.1f $hold] }] $hold_total $hold_count]
  set key [string map {" " _} $group]
  if { $setup ne "" } {
    puts "FIGURE flat_setup_wns_ps.$corner.$key [format %.1f $setup]"
  }
  if { $hold ne "" } {
    puts "FIGURE flat_hold_wns_ps.$corner.$key [format %.1f $hold]"
  }
  if { $setup_count + $hold_count > 0 } {
    incr failed
  }
}
puts "FIGURE flat_setup_tns_ps.$corner [format %.1f $setup_sum]"
puts "FIGURE flat_hold_tns_ps.$corner [format %.1f $hold_sum]"

# Worst paths through the partition pins, each way
if { $flat } {
  set boundary [get_pins -quiet [lmap copy $copies { string cat $copy /* }]]
  puts "\nflat_timing: worst paths across the partition boundary ([llength $boundary] pins)"
  set report [open $::env(FLAT_REPORT) w]
  close $report
  foreach kind {max min} {
    set label [expr { $kind eq "max" ? "setup" : "hold" }]
    set paths [find_timing_paths -path_delay $kind -through $boundary -group_path_count 1 -endpoint_path_count 1]
    set ranked {}
    foreach path $paths {
      lappend ranked [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
    }
    set ranked [lsort -real -index 0 $ranked]
    foreach entry [lrange $ranked 0 9] {
      lassign $entry slack start end
      puts [format "  %-5s %8.1f  %s -> %s" $label $slack [get_full_name $start] [get_full_name $end]]
    }

    # Count the failing endpoints behind the boundary. Each search frees the
    # paths of the one before, so only their pins are kept from the first.
    set failing [llength [find_timing_paths -path_delay $kind -through $boundary -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts "flat_timing: $failing $label endpoints fail on paths across the boundary"
    puts "FIGURE flat_boundary_${label}_failing.$corner $failing"
    if { [llength $ranked] } {
      lassign [lindex $ranked 0] slack start end
      puts "FIGURE flat_boundary_${label}_wns_ps.$corner [format %.1f $slack]"

      # Write the worst path in full, found again by its ends
      report_checks -path_delay $kind -through $start -to $end \
        -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
    }
  }
}

puts "FIGURE flat_timing_failed_groups.$corner $failed"
if { !$flat } {
  puts "flat_timing: INCOMPLETE only the partition was timed, so the flat check fails until the top is routed"
  exit 2
}
if { $top_wires ne "extracted" } {
  puts "flat_timing: INCOMPLETE the top's wires are $top_wires, so these figures are estimates and the check"
  puts "flat_timing: fails until the top is routed ($failed path groups with negative slack at $corner)"
  exit 2
}
if { $failed } {
  puts "flat_timing: FAIL $failed path groups with negative slack at $corner"
  exit 1
}
puts "flat_timing: PASS setup and hold met in every path group at $corner, flat"
exit 0
