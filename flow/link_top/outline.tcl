# Top outline

# Bar the cells that the flow leaves out from the floorplan's own steps too
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the partition and the banks from their masters
proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "outline: no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}
lassign [master_size port_link] partition_width partition_height
lassign [master_size fakeram_256x128] bank_width bank_height

# Sum the top's own cells, with what the scan swap will add, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    if { [$master getName] ne "port_link" } {
      set macro_area [expr { $macro_area + $area }]
    }
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regsub {^DFFHQN} [$master getName] SDFH twin] } {
    set scan [[ord::get_db] findMaster $twin]
    set cell_area [expr { $cell_area + [$scan getWidth] * [$scan getHeight] / double($dbu * $dbu) - $area }]
  }
}

# Line the eight partitions along the south edge with their channels between them
set channel $::env(TOP_CHANNEL)
set edge $::env(TOP_EDGE)
set south $::env(TOP_SOUTH_GAP)
set die_width [expr { 8 * $partition_width + 7 * $channel + 2 * $edge }]

# Give the north band the pool row with margins, or more where the cells need it
set utilization [expr { $::env(TOP_UTILIZATION) / 100.0 }]
set band [expr { max($bank_height + $::env(TOP_POOL_SOUTH_MARGIN) + $::env(TOP_POOL_NORTH_MARGIN), \
  ($cell_area / $utilization + $macro_area) / $die_width) }]
set row 0.27
set die_height [expr { ceil(($south + $partition_height + $channel + $band) / (8 * $row)) * 8 * $row }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "1.08 1.08 %.3f %.3f" [expr { $die_width - 1.08 }] [expr { $die_height - 1.08 }]]
puts [format "outline: partitions %.3f x %.3f um, cells %.0f um2, macros %.0f um2, north band %.1f um, die %.3f x %.3f um" \
  $partition_width $partition_height $cell_area $macro_area $band $die_width $die_height]
