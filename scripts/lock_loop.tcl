# Framer lock loop slack

set failures 0

# Stop on an input that is missing
foreach name {LOOP_LIBS LOOP_NETLIST LOOP_SPEF LOOP_SDC} {
  foreach path $::env($name) {
    if { ![file exists $path] } {
      puts "lock_loop: FAIL missing input $path"
      exit 1
    }
  }
}

# Read the slow corner, the routed partition and its extracted wires
suppress_msg 1212 1010
foreach library $::env(LOOP_LIBS) {
  read_liberty $library
}
read_verilog $::env(LOOP_NETLIST)
link_design port_link
read_spef $::env(LOOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]

# Register groups of the loop, and the token window that feeds it
set prefix u_rx_framer
set groups [dict create \
  "framing state" {state_*} \
  "rotation select" {rotation* end_rotation* end_now*} \
  "word count" {header_index* word_count* count_zero* payload_allowed* payload_required*} \
  "token window" {window_* step*}]
set loop_names {{framing state} {rotation select} {word count}}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc group_cells { patterns } {
  upvar prefix prefix registers registers
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $prefix.$pattern] {
      if { [dict exists $registers [get_full_name $cell]] } {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# Worst setup slack at SS between two sets of registers, or "-" without a path
proc worst_slack { from to } {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set loop_cells {}
foreach name $loop_names {
  set cells [group_cells [dict get $groups $name]]
  if { [llength $cells] == 0 } {
    puts "lock_loop: FAIL no register of group '$name'"
    exit 1
  }
  set loop_cells [concat $loop_cells $cells]
}
set all_registers [all_registers -cells]
set outside {}
set inside [dict create]
foreach cell $loop_cells {
  dict set inside [get_full_name $cell] 1
}
foreach cell $all_registers {
  if { ![dict exists $inside [get_full_name $cell]] } {
    lappend outside $cell
  }
}

puts [format "\n%-18s %9s %8s %10s %10s %10s" group registers offset "loop ps" "entry ps" "exit ps"]
dict for { name patterns } $groups {
  set cells [group_cells $patterns]
  if { [llength $cells] == 0 } {
    puts "lock_loop: FAIL no register of group '$name'"
    exit 1
  }
  set loop [worst_slack $cells $loop_cells]
  set entry [worst_slack $outside $cells]
  set exit [worst_slack $cells $outside]
  puts [format "%-18s %9d %8s %10s %10s %10s" $name [llength $cells] none $loop $entry $exit]
  set key [string map {" " _} $name]
  foreach { leg value } [list loop $loop entry $entry exit $exit] {
    if { $value ne "-" } {
      puts "FIGURE lock_loop_slack_ps.$key.$leg $value"
      if { $value < 0 } {
        incr failures
      }
    }
  }
}

if { $failures } {
  puts "lock_loop: FAIL $failures legs miss setup at SS"
  exit 1
}
puts "lock_loop: PASS the loop and its legs meet setup at SS without an offset"
exit 0
