# Partition outline

# Bar the cells that the flow leaves out from the floorplan's own steps too
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's cells and what the scan swap will add to them
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { [regsub {^DFFHQN} [$master getName] SDFH twin] } {
    set scan [[ord::get_db] findMaster $twin]
    if { $scan ne "NULL" } {
      set scan_area [expr { $scan_area + [$scan getWidth] * [$scan getHeight] / double($dbu * $dbu) - $area }]
    }
  }
}

# Size a core for the target utilization inside a die of the given aspect
set utilization [expr { $::env(OUTLINE_UTILIZATION) / 100.0 }]
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)
set core_area [expr { ($cell_area + $scan_area) / $utilization }]
# The core is the die less the margin, and the die is aspect times as high as wide
set linear [expr { 2 * $margin * ($aspect - 1) }]
set core_width [expr { (-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect) }]

# Keep the die wide enough for the north edge, which takes every pin but PIPE, at two M5 tracks a pin
set north 0
foreach bterm [$block getBTerms] {
  if { ![string match pipe_* [$bterm getName]] && [$bterm getSigType] ni { POWER GROUND } } {
    incr north
  }
}
set pin_width [expr { $north * 2 * 0.048 / 0.8 + 2 * $margin }]
if { $core_width + 2 * $margin < $pin_width } {
  puts [format "outline: %d north pins need %.1f um, more than the %.1f um that the cells need" \
    $north $pin_width [expr { $core_width + 2 * $margin }]]
  set core_width [expr { $pin_width - 2 * $margin }]
}

# Keep the width on the site and M5 track grid and the height on rows
set width_step 0.432
set row 0.27
set die_width [expr { round(($core_width + 2 * $margin) / $width_step) * $width_step }]
set die_height [expr { round($aspect * $die_width / $row) * $row }]

# Keep a fixed outline where one is given, so that a later netlist does
# not move the partition's pins and the top's floorplan
if { [info exists ::env(OUTLINE_DIE)] && [llength $::env(OUTLINE_DIE)] == 2 } {
  lassign $::env(OUTLINE_DIE) die_width die_height
  puts [format "outline: the die is held at %.3f x %.3f um" $die_width $die_height]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

set core_used [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) }]
puts [format "outline: cells %.1f um2, scan swap %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $scan_area $die_width $die_height [expr { 100 * ($cell_area + $scan_area) / $core_used }]]
