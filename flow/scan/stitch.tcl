# Scan chain stitching by placement

source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their tree and place
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set root [[scan_clock_root [[$inst findITerm CLK] getNet]] getName]
  set box [$inst getBBox]
  lappend flops [list $inst $root [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
set chains $::env(SCAN_CHAINS)
if { [llength $flops] < $chains } {
  error "scan: [llength $flops] scan flops for $chains chains"
}

# Order the trees from south to north by their mean height
set trees [dict create]
foreach flop $flops {
  dict lappend trees [lindex $flop 1] $flop
}
set ranked {}
dict for { root members } $trees {
  set sum 0.0
  foreach flop $members {
    set sum [expr { $sum + [lindex $flop 3] }]
  }
  lappend ranked [list $root [expr { $sum / [llength $members] }]]
}

# Inside each tree, snake through bands of 2.16 um from south to north
set band 2.16
set order {}
foreach entry [lsort -real -index 1 $ranked] {
  set keyed {}
  foreach flop [dict get $trees [lindex $entry 0]] {
    set row [expr { int([lindex $flop 3] / $band) }]
    set x [lindex $flop 2]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $flop]
  }
  set members {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend members [lindex $item 2]
  }
  lappend order {*}[scan_end_group $members]
}
puts "scan: [llength $flops] scan flops on [dict size $trees] clock trees"

# Stitch chains of equal length, with a lockup latch where the tree changes
scan_stitch $order [scan_cut $order $chains] $::env(REPORTS_DIR)/scan_chains.txt
