# Clock insertion and skew

set level $::env(CLOCK_LEVEL)
set partition_copies {}
set failures {}

# Core insertion split at SS: top pin to partition pin, inside the partition, whole block
set pin_share 200
set partition_share 250
set core_limit 600

# Stop on an input that is missing
foreach name {CLOCK_LIBS CLOCK_NETLISTS CLOCK_SPEF CLOCK_SDC} {
  foreach path $::env($name) {
    if { ![file exists $path] } {
      puts "clock_tree: FAIL missing input $path"
      puts "FIGURE clock_tree_failed missing"
      exit 1
    }
  }
}

# Read the slow corner and the routed netlists
suppress_msg 1212 1010
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(CLOCK_NETLISTS) {
  puts "clock_tree: reading $netlist"
  read_verilog $netlist
}
link_design $level

# Read each level's extracted wires, the partition's once for every copy
read_spef $::env(CLOCK_SPEF)
if { $level ne "port_link" } {
  set partition_spef $::env(CLOCK_PARTITION_SPEF)
  if { ![file exists $partition_spef] } {
    puts "clock_tree: FAIL missing input $partition_spef"
    puts "FIGURE clock_tree_failed missing"
    exit 1
  }
  foreach copy [get_cells -filter "ref_name == port_link" *] {
    lappend partition_copies [get_name $copy]
    puts "clock_tree: reading $partition_spef for [get_name $copy]"
    read_spef -path [get_name $copy] $partition_spef
  }
  if { [llength $partition_copies] == 0 } {
    puts "clock_tree: FAIL no partition copy in $level"
    puts "FIGURE clock_tree_failed missing"
    exit 1
  }
}

# Propagate the clocks through the tree. Insertion is a nominal figure, so
# take the derates of the constraints back out.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Latest rising arrival at a pin, in ps
proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# Clock pins of the registers and memories that a clock reaches. Clock gates
# are left out, since their outputs carry the clock on. A register file's
# write clock is no register clock to the timer, so memories are added pin by pin.
proc clock_sinks { clock } {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set carries 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set carries 1
      }
    }
    if { !$carries } {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach memory [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
      if { [get_property $pin is_clock] && $clock in [lmap found [get_property $pin clocks] { get_name $found }] } {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $sinks]
}

# Clock pins below the cells of the scheduled offsets, which the clock
# scripts name offset_*
proc offset_sinks { } {
  set found {}
  foreach cell [get_cells -hierarchical -quiet offset_*] {
    set queue [get_pins -of_objects $cell -filter "direction == output"]
    while { [llength $queue] } {
      set queue [lassign $queue pin]
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if { [get_property $load is_register_clock] } {
          dict set found [get_full_name $load] [get_full_name $cell]
        } else {
          lappend queue {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        }
      }
    }
  }
  return $found
}

# Leaf input pins just inside a partition pin, and their earliest late arrival
proc partition_pin_arrival { copy pin_name } {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/$pin_name] -filter "direction == input"] {
    set time [arrival $pin]
    if { [string is double -strict $time] } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Measure every sink of a clock from its source, offsets apart
proc measure { name clock source_arrival sinks insertion_limit skew_limit offsets } {
  upvar failures failures
  set normal {}
  set offset {}
  set memories {}
  set registers {}
  set unknown 0
  foreach pin $sinks {
    set time [arrival $pin]
    if { ![string is double -strict $time] } {
      incr unknown
      continue
    }
    set insertion [expr { $time - $source_arrival }]
    if { [dict exists $offsets [get_full_name $pin]] } {
      dict lappend offset [dict get $offsets [get_full_name $pin]] $insertion
      continue
    }
    lappend normal [list [get_full_name $pin] $insertion]
    if { [string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend memories $insertion
    } else {
      lappend registers $insertion
    }
  }
  if { [llength $normal] == 0 } {
    puts "clock_tree: FAIL $name reaches no register"
    lappend failures "$name unmeasured"
    return
  }
  if { $unknown } {
    puts "clock_tree: FAIL $name leaves $unknown clock pins without an arrival"
    lappend failures "$name arrivals"
  }
  set ordered [lsort -real -index 1 $normal]
  lassign [lindex $ordered 0] early_pin early
  lassign [lindex $ordered end] late_pin late
  set skew [expr { $late - $early }]
  set latest $late
  set offset_count 0
  dict for { cell times } $offset {
    set latest [expr { max($latest, [tcl::mathfunc::max {*}$times]) }]
    incr offset_count [llength $times]
  }
  set result [expr { $latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL" }]
  puts [format "%-24s %6d %6d %9.1f %9.1f %9.1f %7.1f %9.0f %6.0f  %s" $name [llength $normal] \
    $offset_count $early $late $latest $skew $insertion_limit $skew_limit $result]
  puts "  earliest $early_pin, latest $late_pin"
  if { [llength $memories] } {
    puts [format "  %d memory clock pins %.1f to %.1f ps, registers alone %.1f to %.1f ps" [llength $memories] \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  }
  dict for { cell times } $offset {
    puts [format "  offset %-24s %5d registers %9.1f to %9.1f ps" $cell [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts "FIGURE clock_insertion_ps.$name [format %.1f $latest]"
  puts "FIGURE clock_skew_ps.$name [format %.1f $skew]"
  if { $result eq "FAIL" } {
    lappend failures $name
  }
}

set offsets [offset_sinks]
if { $level eq "port_link" } {
  puts "clock_tree: port_link alone, so core_clk is held to the partition's $partition_share ps share;"
  puts "clock_tree: the 600 ps from the top's pin and the block's skew need the routed top"
}
puts "clock_tree: [dict size $offsets] register clock pins below scheduled offset cells"
puts [format "\n%-24s %6s %6s %9s %9s %9s %7s %9s %6s  %s" clock sinks offset "min ps" "max ps" \
  "offset ps" "skew ps" limit skew result]

if { $level eq "port_link" } {
  # The partition's share: core from its pin through mux, gate and tree
  measure core_clk core_clk 0.0 [clock_sinks core_clk] $partition_share 100 $offsets
  foreach clock {pipe_rx0_clk pipe_rx1_clk pipe_tx_clk} {
    measure $clock $clock 0.0 [clock_sinks $clock] 350 80 $offsets
  }
} else {
  # Core from the top's pin to every register and memory, flat
  set core_sinks [clock_sinks core_clk]
  measure core_clk core_clk 0.0 $core_sinks $core_limit 100 $offsets

  # Each partition's share of the core clock, and its lane and transmit clocks
  foreach copy $partition_copies {
    set port [string range $copy end end]
    set pin_arrival [partition_pin_arrival $copy core_clk]
    if { $pin_arrival eq "" } {
      puts "clock_tree: FAIL no arrival at $copy/core_clk"
      lappend failures "$copy core_clk pin"
      continue
    }
    set result [expr { $pin_arrival <= $pin_share ? "PASS" : "FAIL" }]
    puts [format "%-24s %48.1f %17.0f %6s  %s" "$copy/core_clk pin" $pin_arrival $pin_share - $result]
    puts "FIGURE clock_insertion_ps.$copy.core_clk_pin [format %.1f $pin_arrival]"
    if { $result eq "FAIL" } {
      lappend failures "$copy core_clk pin"
    }
    set inside {}
    foreach pin $core_sinks {
      if { [string match $copy/* [get_full_name $pin]] } {
        lappend inside $pin
      }
    }
    measure $copy.core_clk core_clk $pin_arrival $inside $partition_share 100 $offsets
    foreach lane {rx0 rx1 tx} {
      set clock pipe${port}_${lane}_clk
      set pin_arrival [partition_pin_arrival $copy pipe_${lane}_clk]
      if { $pin_arrival eq "" } {
        puts "clock_tree: FAIL no arrival at $copy/pipe_${lane}_clk"
        lappend failures "$copy $lane pin"
        continue
      }
      measure $clock $clock $pin_arrival [clock_sinks $clock] 350 80 $offsets
    }
  }
}

puts "FIGURE clock_tree_failed [llength $failures]"
if { [llength $failures] } {
  puts "clock_tree: FAIL [join $failures {, }]"
  exit 1
}
if { $::env(CLOCK_WIRES) ne "extracted" } {
  puts "clock_tree: INCOMPLETE the wires are $::env(CLOCK_WIRES), so the figures are estimates"
  exit 2
}
puts "clock_tree: PASS every clock within its insertion and skew limits at SS"
exit 0
