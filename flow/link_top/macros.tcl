# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set die_height [expr { [[$block getDieArea] yMax] / double($dbu) }]

# Return the instances of a master, sorted by name
proc instances_of { master } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }]
}

# Return the width and height of an instance's master in microns
proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Place and fix one macro, with its origin snapped to a grid and then moved by
# a nudge in x where one is given
proc put { inst x y orientation { nudge 0.0 } } {
  set x [expr { round($x / 0.432) * 0.432 + $nudge }]
  set y [expr { round($y / 2.16) * 2.16 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Line the partitions along the south edge, u_port0 west to u_port7 east
set channel $::env(TOP_CHANNEL)
set edge $::env(TOP_EDGE)
set south $::env(TOP_SOUTH_GAP)
set partitions [instances_of port_link]
if { [llength $partitions] != 8 } {
  error "macros: [llength $partitions] partitions, not 8"
}
foreach inst $partitions {
  if { ![regexp {u_port(\d)$} [$inst getName] -> port] } {
    error "macros: unexpected partition [$inst getName]"
  }
  lassign [size_of $inst] partition_width partition_height
  put $inst [expr { $edge + $port * ($partition_width + $channel) }] $south R0
}

# Put the pool row in the north band, with the larger share of the room on its
# south side, where the engines and the buses between the partitions, the
# banks and the header stores run
set band_bottom [expr { $south + $partition_height + $channel }]
set banks [instances_of fakeram_256x128]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set south_share [expr { double($::env(TOP_POOL_SOUTH_MARGIN)) / ($::env(TOP_POOL_SOUTH_MARGIN) + $::env(TOP_POOL_NORTH_MARGIN)) }]
set row_y [expr { $band_bottom + ($die_height - $band_bottom - $bank_height) * $south_share }]

# Put the header-store regfiles at the ends of the row, pins towards the pool.
# The east ones move 16 nm west, which puts their 24 nm pins at the same place
# between the M3 to M5 tracks as the mirrored west ones. On the grid itself
# the router reached them through vias whose M4 meets the regfile's own
# supply rails, and left some 650 violations at their pin edge.
set regfiles [instances_of fakeregfile_128x64]
lassign [size_of [lindex $regfiles 0]] regfile_width regfile_height
set ends { retry west received east }
set west_count 0
set east_count 0
foreach inst $regfiles {
  if { ![regexp {u_(retry|received)_(low|high)} [$inst getName] -> kind half] } {
    error "macros: unexpected regfile [$inst getName]"
  }
  set offset [expr { $half eq "low" ? 0 : $regfile_height + 4.32 }]
  set y [expr { $row_y + $bank_height / 2 - $regfile_height - 2.16 + $offset }]
  if { [dict get $ends $kind] eq "west" } {
    put $inst $edge $y MY
  } else {
    put $inst [expr { $die_width - $edge - $regfile_width }] $y R0 -0.016
  }
}

# Spread the four bank pairs evenly between the regfiles, each pair's pin edges facing
# the arbiter channel between them, so the west bank is mirrored
set pair_width [expr { 2 * $bank_width + $::env(TOP_ARBITER_CHANNEL) }]
set left [expr { $edge + $regfile_width }]
set right [expr { $die_width - $edge - $regfile_width }]
set gap [expr { ($right - $left - 4 * $pair_width) / 5 }]
foreach inst $banks {
  if { ![regexp {g_pair\\?\[(\d)\\?\]\.u_pair\.u_(west|east)} [$inst getName] -> pair side] } {
    error "macros: unexpected bank [$inst getName]"
  }
  set x [expr { $left + $gap + $pair * ($pair_width + $gap) }]
  if { $side eq "west" } {
    put $inst $x $row_y MY
  } else {
    put $inst [expr { $x + $bank_width + $::env(TOP_ARBITER_CHANNEL) }] $row_y R0
  }
}
