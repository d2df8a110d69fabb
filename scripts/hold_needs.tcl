# Hold need of each string of hold cells

source [file join [file dirname [info script]] hold_classes.tcl]

proc say { message } {
  puts "hold_needs: $message"
}

proc fail { message } {
  say "FAIL $message"
  exit 1
}

proc require_file { path what } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "missing $what $path"
  }
}

# Class of one hold cell, by the rules of hold_classes
proc hold_class { inst } {
  if { [string match hold_select* [lindex [split [$inst getName] /] end]] } {
    return select
  }
  foreach sink [hold_sinks $inst] {
    if { [hold_scan_sink $sink] } {
      return scan
    }
  }
  set input [$inst findITerm A]
  if { $input ne "NULL" && [$input getNet] ne "NULL" && [hold_early_net [$input getNet]] } {
    return early
  }
  return functional
}

proc hold_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc timer_pin { term } {
  if { [string match *dbBTerm* $term] } {
    set pins [get_ports -quiet [$term getName]]
  } else {
    set pins [get_pins -quiet [term_name $term]]
  }
  if { [llength $pins] != 1 } {
    fail "the timer finds [llength $pins] pins for [term_name $term]"
  }
  return $pins
}

proc term_name { term } {
  if { [string match *dbBTerm* $term] } {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Strings: dict head -> {class cells area loads}. A string is a hold cell with
# the hold cells of its own class that it drives. A load is any other pin on
# the nets of its cells, including the input of a hold cell of another class.
proc hold_strings { block } {
  set ::hold_early_clocks [dict create]
  set ::hold_early_nets [dict create]
  set classes [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [hold_cell $inst] } {
      dict set classes $inst [hold_class $inst]
    }
  }

  set strings [dict create]
  dict for { inst class } $classes {
    set input [hold_input $inst]
    if { $input eq "NULL" } {
      fail "hold cell [$inst getName] has no connected input"
    }
    set driver [[$input getNet] getFirstOutput]
    if { $driver ne "NULL" && [dict exists $classes [$driver getInst]]
         && [dict get $classes [$driver getInst]] eq $class } {
      continue
    }
    set cells {}
    set area 0.0
    set loads {}
    set queue [list $inst]
    while { [llength $queue] } {
      set queue [lassign $queue cell]
      lappend cells $cell
      set area [expr { $area + [hold_area $cell] }]
      set output [hold_output $cell]
      if { $output eq "NULL" || [set net [$output getNet]] eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { $iterm eq $output || [$iterm isOutputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [dict exists $classes $load] && [dict get $classes $load] eq $class } {
          lappend queue $load
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
      }
    }
    dict set strings $inst [list $class $cells $area $loads]
  }
  return $strings
}

proc standard_cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      set area [expr { $area + [hold_area $inst] }]
    }
  }
  return $area
}

# Worst early path through a pin: {slack delay}, where delay is the arrival
# at the pin less the arrival at the string's input on that path; empty
# when no constrained early path runs through the pin
proc worst_early { pin input } {
  set worst {}
  set pin_name [get_full_name $pin]
  foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { [llength $worst] && $slack >= [lindex $worst 0] } {
      continue
    }
    set start ""
    set end ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if { $name eq $input } {
        set start [get_property $point arrival]
      }
      if { $name eq $pin_name } {
        set end [get_property $point arrival]
      }
    }
    if { $start eq "" || $end eq "" } {
      fail "the worst early path through $pin_name does not pass the string's input $input"
    }
    set worst [list $slack [expr { $end - $start }]]
  }
  return $worst
}

# Whether the mode's case analysis holds a pin at 0 or 1
proc constant_pin { pin } {
  with_output_to_variable report { report_constant $pin }
  set value [lindex [split [string trim $report] \n] 0 end]
  if { $value ni { 0 1 X } } {
    fail "unparsed logic value of [get_full_name $pin]: $report"
  }
  return [expr { $value ne "X" }]
}

# Whether a pin has a timing check: an input with an arc to it from another
# pin of its cell
proc checked_pin { pin } {
  if { [get_property $pin direction] ne "input" } {
    return 0
  }
  set cell [file dirname [get_full_name $pin]]
  foreach edge [get_timing_edges -to $pin] {
    if { [file dirname [get_full_name [get_property $edge from_pin]]] eq $cell } {
      return 1
    }
  }
  return 0
}

# Whether any pin with a check lies behind a pin, through the arcs of cells
# and wires whatever the mode
proc reaches_check { pin } {
  set queue [list $pin]
  set seen [dict create [get_full_name $pin] 1]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    if { [checked_pin $current] } {
      return 1
    }
    foreach edge [get_timing_edges -from $current] {
      set next [get_property $edge to_pin]
      set name [get_full_name $next]
      if { ![dict exists $seen $name] } {
        dict set seen $name 1
        lappend queue $next
      }
    }
  }
  return 0
}

# Why a load has no early path in this mode: constant where the case
# analysis holds it at 0 or 1, unchecked where no pin behind it has a check
# (partition inputs that nothing inside loads), and none otherwise
proc untimed_check { pin } {
  if { [constant_pin $pin] } {
    return constant
  }
  if { ![reaches_check $pin] } {
    return unchecked
  }
  return none
}

# Parasitics of one corner from the routed database
proc extract_corner { } {
  set database $::env(HOLD_NEEDS_DB)
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(HOLD_NEEDS_SPEF)
  set corner $::env(HOLD_NEEDS_CORNER)
  set model $::env(HOLD_NEEDS_RC_MODEL)
  require_file $database "routed database"
  require_file $rules "extraction rules"

  # Check that the rules hold the corner's model
  set input [open $rules]
  set models [regexp -all -line {^DensityModel\s+\d+\s*$} [read $input]]
  close $input
  if { ![string is integer -strict $model] || $model < 0 || $model >= $models } {
    fail "$rules holds $models models, so it has no model $model for the $corner corner"
  }

  read_db $database
  define_process_corner -ext_model_index $model $corner
  extract_parasitics -ext_model_file $rules
  write_spef $spef.part
  file rename -force $spef.part $spef
  say "$corner parasitics, model $model of $models in [file tail $rules], in $spef"
}

# One mode at one corner
proc time_mode { } {
  set database $::env(HOLD_NEEDS_DB)
  set sdc $::env(HOLD_NEEDS_SDC)
  set spef $::env(HOLD_NEEDS_SPEF)
  set corner $::env(HOLD_NEEDS_CORNER)
  set view $::env(HOLD_NEEDS_VIEW)
  set mode [lindex [split [file tail $sdc] .] end-1]
  set libraries $::env([string toupper $corner]_LIB_FILES)
  set partition_lib $::env(HOLD_NEEDS_PARTITION_LIB)
  foreach { path what } [list $database "routed database" $sdc constraints $spef parasitics] {
    require_file $path $what
  }
  foreach library $libraries {
    require_file $library library
  }
  if { $partition_lib ne "" } {
    require_file $partition_lib "partition view"
    set normalized [lmap library $libraries { file normalize $library }]
    if { [lsearch -exact $normalized [file normalize $partition_lib]] < 0 } {
      fail "the $corner libraries lack the partition view $partition_lib"
    }
  }

  # Read the corner's libraries alone, since with several corners in one
  # session the generated clocks' latencies mix between them
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  set block [ord::get_db_block]
  set missing {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if { ![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![llength [get_lib_cells -quiet */$master]] } {
      lappend missing $master
    }
  }
  if { [llength $missing] } {
    fail "no $corner library holds [join $missing {, }]"
  }

  # Read the wires before the constraints, which place the port delays at
  # the mean clock arrival
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  say "$mode at $view from [file tail $database], $spef and [file tail $sdc]"

  # Name the register that each port budget counts from. With one corner
  # loaded it is the one nearest the mean at this corner alone, which can
  # differ from the flow's choice over both corners.
  set input [open $sdc]
  set clocks [lsort -unique [regexp -all -inline {at_mean_arrival\s+\w+} [read $input]]]
  close $input
  foreach call $clocks {
    set clock [lindex $call 1]
    set reference [at_mean_arrival $clock]
    if { [llength $reference] == 4 } {
      say "port delays on $clock count from [get_full_name [lindex $reference 3]]"
    } else {
      say "port delays on $clock count from the clock's edge"
    }
  }

  # Strings and their class totals, checked against the classifier
  set cell_area [standard_cell_area $block]
  set strings [hold_strings $block]
  set counts [dict create]
  set areas [dict create]
  set loads 0
  dict for { head string } $strings {
    lassign $string class cells area sinks
    dict incr counts $class [llength $cells]
    dict set areas $class [expr { ([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area }]
    incr loads [llength $sinks]
  }
  set labels { scan {scan hops} early {early offset group} select {bank select pads} functional {functional paths} }
  foreach line [hold_classes $block $cell_area] {
    dict for { class label } $labels {
      if { [regexp "^$label +(\\d+) cells +(\[0-9.\]+) um2" $line -> count area] } {
        set own_count [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]
        set own_area [expr { [dict exists $areas $class] ? [dict get $areas $class] : 0.0 }]
        if { $count != $own_count || abs($area - $own_area) > 0.01 } {
          fail [format "%s: the classifier counts %d cells of %.2f um2, the strings %d of %.2f um2" \
            $label $count $area $own_count $own_area]
        }
        dict unset labels $class
      }
    }
  }
  if { [dict size $labels] } {
    fail "the classifier gave no line for [join [dict values $labels] {, }]"
  }
  say [format "%d strings of %d hold cells, %d loads, standard cells %.2f um2" \
    [dict size $strings] [tcl::mathop::+ {*}[dict values $counts]] $loads $cell_area]

  # Check that the parasitics cover every net of the strings
  set drivers [dict create]
  dict for { head string } $strings {
    set driver [[[hold_input $head] getNet] getFirstOutput]
    if { $driver ne "NULL" } {
      dict set drivers [get_full_name [timer_pin $driver]] 1
    }
    foreach cell [lindex $string 1] {
      dict set drivers [get_full_name [timer_pin [hold_output $cell]]] 1
    }
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $annotation \n] {
    if { [regexp {^\s+(\S+)$} $line -> name] && [dict exists $drivers $name] } {
      lappend bare $name
    }
  }
  if { [llength $bare] } {
    fail "[llength $bare] nets of the strings have no wires in $spef, first [lindex $bare 0]"
  }

  # Time the worst early path through every load
  set table $::env(HOLD_NEEDS_TABLE)
  set output [open $table.part w]
  puts $output "# hold_needs.tcl: [file tail $database], $mode at $view"
  puts $output [format "# standard_cell_area %.4f" $cell_area]
  puts $output [join { head cells area class sink delay slack mode corner check } \t]
  set start [clock milliseconds]
  set checks [dict create hold 0 constant 0 unchecked 0 none 0]
  dict for { head string } $strings {
    lassign $string class cells area sinks
    set input [get_full_name [timer_pin [hold_input $head]]]
    foreach sink $sinks {
      set pin [timer_pin $sink]
      set worst [worst_early $pin $input]
      set slack -
      set delay -
      if { [llength $worst] } {
        lassign $worst slack delay
        set slack [format %.2f $slack]
        set delay [format %.2f $delay]
        set check hold
      } else {
        set check [untimed_check $pin]
      }
      dict incr checks $check
      puts $output [join [list [$head getName] [llength $cells] [format %.4f $area] $class [get_full_name $pin] \
        $delay $slack $mode $view $check] \t]
    }
  }
  close $output
  file rename -force $table.part $table

  # Cells of each string, for a stage that takes strings out
  set output [open $table.members w]
  dict for { head string } $strings {
    puts $output [join [concat [list [$head getName]] [lmap cell [lindex $string 1] { $cell getName }]] \t]
  }
  close $output
  say [format "%d loads timed, %d held constant, %d reaching no check, %d without an early path, in %.1f s" \
    [dict get $checks hold] [dict get $checks constant] [dict get $checks unchecked] [dict get $checks none] \
    [expr { ([clock milliseconds] - $start) / 1000.0 }]]
  say "wrote $table"
}

switch $::env(HOLD_NEEDS_STEP) {
  extract { extract_corner }
  time { time_mode }
  default { fail "unknown step $::env(HOLD_NEEDS_STEP)" }
}
