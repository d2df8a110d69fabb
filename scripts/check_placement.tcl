# Placement gate for CI

set failures 0
proc fail { message } {
  puts "check_placement: FAIL $message"
  incr ::failures
}

# Load the slow corner and the placed design
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "check_placement: [$block getName] from $::env(CHECK_ODB)"

# Read the constraints; any warning means a constraint that matches nothing or does nothing
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
foreach line $warnings {
  fail "constraint: $line"
}
puts "check_placement: [llength $warnings] warnings from $::env(CHECK_SDC)"

# Find endpoints that no constraint times
set report $::env(LOG_DIR)/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set text [read $stream]
close $stream
if { [regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count] && $count > 0 } {
  fail "$count unconstrained endpoints, listed in $report"
}
puts "check_placement: unconstrained endpoints checked, see $report"

# Check that every macro is placed, fixed, inside the core, on the grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    set width [expr { min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin]) }]
    set height [expr { min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin]) }]
    if { $other ne $inst && $width > 0 && $height > 0 } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check_placement: [llength $macros] macros checked"

# Check that every supply pin is on a supply net of its own kind
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if { $kind ne "POWER" && $kind ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      incr open
      if { $open <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if { $open > 10 } {
  fail "[expr { $open - 10 }] more supply pins are unconnected"
}

# Check that each supply net is one connected grid
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    if { [catch { check_power_grid -net [$net getName] } why] } {
      fail "supply net [$net getName]: $why"
    }
  }
}
puts "check_placement: supply pins and grids checked"

if { $failures } {
  puts "check_placement: $failures failures"
  exit 1
}
puts "check_placement: passed"
