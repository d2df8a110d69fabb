# Pin placement helpers

# List the ports that match each pattern in turn, buses from bit 0 up, each port once
proc ports { args } {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && $name ni $names && [$bterm getSigType] ni { POWER GROUND } } {
        lappend found $name
      }
    }
    if { ![llength $found] } {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread pins evenly over a stretch of one edge: M5 tracks on south and north, M4 on west and east
proc place_edge { edge from to names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if { $edge in { south north } } {
    lassign { M5 0.048 0.012 } layer pitch offset
  } else {
    lassign { M4 0.048 0.012 } layer pitch offset
  }
  set step [expr { ($to - $from) / [llength $names] }]
  if { $step < 2 * $pitch } {
    error "pins: [llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr { $from + ($index + 0.5) * $step }]
    set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
    switch $edge {
      south { set location [list $along 0.0] }
      north { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
      west { set location [list 0.0 $along] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge from %.1f to %.1f um" [llength $names] $edge $from $to]
}
