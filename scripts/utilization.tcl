# Standard-cell utilization of the core

proc say { message } {
  puts "utilization: $message"
}
proc fail { message } {
  say "FAIL $message"
  exit 1
}

# Read the design
set def $::env(MEASURE_DEF)
set level $::env(MEASURE_LEVEL)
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
say "$level from $def"

# Sum standard cells with their taps, against the core less its blocks
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
if { $core_area <= 0 } {
  fail "$def has no core area"
}
set cell_area 0.0
set block_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set block_area [expr { $block_area + $area }]
  } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match TAPCELL* [$master getName]] } {
      incr taps
    }
  }
}
if { $cells == 0 } {
  fail "no standard cells in $def"
}
set utilization [expr { 100.0 * $cell_area / ($core_area - $block_area) }]
say [format "core %.2f um2, blocks %.2f um2, %d cells (%d taps) of %.2f um2" \
  $core_area $block_area $cells $taps $cell_area]
puts [format "FIGURE %s_utilization_pct %.2f" $level $utilization]

# Check the partition
if { $level ne "port_link" } {
  say "the top has no utilization target; figure only"
  exit 0
}
if { $utilization < 58.0 || $utilization > 70.0 } {
  fail [format "utilization %.2f%% is outside 58 to 70%%" $utilization]
}
say [format "PASS utilization %.2f%%, target 58 to 70%%" $utilization]
