# Threshold voltage share of the cells

proc say { message } {
  puts "vt_share: $message"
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
say "$::env(MEASURE_LEVEL) from $def"

# Count cells by threshold voltage, leaving out taps, fill, decap and blocks
set cells [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set total 0
set total_area 0.0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] } {
    lappend other $name
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  dict incr cells $vt
  dict set areas $vt [expr { [dict get $areas $vt] + $area }]
  incr total
  set total_area [expr { $total_area + $area }]
}
if { [llength $other] } {
  fail "[llength $other] cells of no known threshold voltage, such as [lindex $other 0]"
}
if { $total == 0 } {
  fail "no standard cells in $def"
}

# Shares
puts [format "%-6s %8s %8s %12s %8s" vt cells share "area (um2)" share]
foreach vt { R L SL } {
  puts [format "%-6s %8d %7.2f%% %12.2f %7.2f%%" ${vt}VT [dict get $cells $vt] \
    [expr { 100.0 * [dict get $cells $vt] / $total }] [dict get $areas $vt] \
    [expr { 100.0 * [dict get $areas $vt] / $total_area }]]
}
puts [format "%-6s %8d %8s %12.2f" all $total "" $total_area]
foreach vt { R L SL } {
  puts [format "FIGURE %s_%svt_share_pct %.2f" $::env(MEASURE_LEVEL) [string tolower $vt] \
    [expr { 100.0 * [dict get $cells $vt] / $total }]]
}

set output [open $::env(MEASURE_COUNTS) w]
puts $output $cells
close $output

# Add the placed partitions' cells
set slvt [expr { 100.0 * [dict get $cells SL] / $total }]
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "port_link" } {
    incr partitions
  }
}
if { $partitions } {
  set counts $::env(MEASURE_PARTITION_COUNTS)
  if { ![file isfile $counts] } {
    fail "$partitions partitions placed, but their counts $counts are missing: run the partition first"
  }
  set file [open $counts]
  set partition [read $file]
  close $file
  set block_total $total
  set block_slvt [dict get $cells SL]
  foreach vt { R L SL } {
    incr block_total [expr { $partitions * [dict get $partition $vt] }]
  }
  incr block_slvt [expr { $partitions * [dict get $partition SL] }]
  set slvt [expr { 100.0 * $block_slvt / $block_total }]
  say "whole block: $partitions partitions and the top, $block_total cells"
  puts [format "FIGURE block_slvt_share_pct %.2f" $slvt]
}

# Check the SLVT share
if { $slvt > 32.0 } {
  fail [format "SLVT is %.2f%% of cells, above the specification's 32%%" $slvt]
}
if { $slvt >= 15.0 } {
  say [format "SLVT is %.2f%% of cells, within the specification's 32%% but not below the planned 15%%" $slvt]
}
say [format "PASS SLVT is %.2f%% of cells, limit 32%%" $slvt]
