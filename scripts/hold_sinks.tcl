# Hold cells by what their strings end at: a pin of a partition or memory,
# a port, or a standard cell

proc say { message } {
  puts "hold_sinks: $message"
}
proc fail { message } {
  say "FAIL $message"
  exit 1
}

# Read the design
set def $::env(MEASURE_DEF)
foreach file [concat $::env(MEASURE_LEFS) [list $def]] {
  if { ![file isfile $file] } {
    fail "missing input $file"
  }
}
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
if { [catch { read_def $def } message] } {
  fail "could not read $def: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "[$block getName] from $def"

proc is_hold { inst } {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}

# The end of a hold cell's string: follow the hold cells that it drives to
# the first load that is none. A string that splits takes the first end in
# name order.
proc string_end { inst depth } {
  if { $depth > 32 } {
    return "loop"
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return "unconnected"
    }
    set ends {}
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set cell [$load getInst]
      if { [is_hold $cell] } {
        lappend ends [string_end $cell [expr { $depth + 1 }]]
      } elseif { [[$cell getMaster] isBlock] } {
        regsub {\[.*} [[$load getMTerm] getName] {} pin
        lappend ends "[[$cell getMaster] getName] $pin"
      } else {
        lappend ends "standard cell"
      }
    }
    if { [llength [$net getBTerms]] } {
      lappend ends "port"
    }
    if { [llength $ends] == 0 } {
      return "no load"
    }
    return [lindex [lsort -unique $ends] 0]
  }
  return "no output"
}

set total_count 0
set total_area 0.0
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set end [string_end $inst 0]
  dict incr counts $end
  if { ![dict exists $areas $end] } {
    dict set areas $end 0.0
  }
  dict set areas $end [expr { [dict get $areas $end] + $area }]
  incr total_count
  set total_area [expr { $total_area + $area }]
}
if { $total_count == 0 } {
  fail "no hold cells in $def"
}
foreach end [lsort [dict keys $counts]] {
  say [format "%-36s %5d cells %8.2f um2" $end [dict get $counts $end] [dict get $areas $end]]
}
say [format "%d hold cells of %.2f um2" $total_count $total_area]
