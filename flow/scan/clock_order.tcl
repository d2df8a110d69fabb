# Scan chains in clock tree order

source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Keep the nets that feed the chains from their scan inputs
set kept {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  dict set kept [[scan_chain_source $chain] getName] 1
}

# Find the buffers that placement repair put between a flop and the next
# scan input, to keep the scan wire off a critical output. The flop's next
# hop starts behind them again.
set taps {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] || [set net [[$inst findITerm SI] getNet]] eq "NULL"
       || [dict exists $kept [$net getName]] } {
    continue
  }
  set driver [scan_driver $net]
  while { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
    if { $driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]] } {
      dict set taps [[$driver getInst] getName] [$net getName]
      dict set kept [$net getName] 1
      break
    }
  }
}

# Take the chains apart at every scan input, lockup latch and scan output
set loose {}
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops $inst
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne "NULL" } {
      lappend loose [[$scan_input getNet] getName]
      $scan_input disconnect
    }
  }
}
set latches 0
foreach inst [$block getInsts] {
  if { [string match DLL* [[$inst getMaster] getName]] && [string match scan_lockup_* [$inst getName]] } {
    foreach pin { D Q } {
      lappend loose [[[$inst findITerm $pin] getNet] getName]
    }
    odb::dbInst_destroy $inst
    incr latches
  }
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set driver [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set input [[$driver getInst] findITerm A]
  if { [$input getNet] ne "NULL" } {
    lappend loose [[$input getNet] getName]
    $input disconnect
  }
}

# Remove the nets left empty, and the buffers that now drive nothing, such
# as those that the placement repair put on the old hops
set removed 0
while { [llength $loose] } {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if { $net eq "NULL" || [dict exists $kept $name] || [llength [$net getBTerms]] } {
    continue
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
    continue
  }
  set driver [scan_driver $net]
  if { [llength [$net getITerms]] > 1 || $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if { $input ne "NULL" } {
    lappend loose [$input getName]
  }
}
puts "scan: chains taken apart, $latches lockup latches and $removed buffers removed, [dict size $taps] flops keep their scan buffers"

# Clock net above a net, through the tree's buffers and gates; empty at a root
proc scan_clock_parent { net } {
  set driver [scan_driver $net]
  if { $driver eq "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
    return [[$inst findITerm A] getNet]
  } elseif { [string match ICG* $master] } {
    return [[$inst findITerm CLK] getNet]
  }
  return ""
}

# Order items {payload x y} by always taking the nearest to the last one
proc scan_nearest { items x y } {
  set order {}
  while { [llength $items] } {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] payload x y
    lappend order $payload
    set items [lreplace $items $best $best]
  }
  return $order
}

# Shorten a path of flops, whose first stays first, by reversing stretches
# of it while that saves wire
proc scan_untangle { path } {
  set count [llength $path]
  set xs [lmap flop $path { lindex $flop 2 }]
  set ys [lmap flop $path { lindex $flop 3 }]
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $count - 2 } { incr i } {
      set xi [lindex $xs $i]
      set yi [lindex $ys $i]
      set xa [lindex $xs $i+1]
      set ya [lindex $ys $i+1]
      set before_i [expr { abs($xi - $xa) + abs($yi - $ya) }]
      for { set j [expr { $i + 2 }] } { $j < $count } { incr j } {
        set xj [lindex $xs $j]
        set yj [lindex $ys $j]
        set change [expr { abs($xi - $xj) + abs($yi - $yj) - $before_i }]
        if { $j < $count - 1 } {
          set xb [lindex $xs $j+1]
          set yb [lindex $ys $j+1]
          set change [expr { $change + abs($xa - $xb) + abs($ya - $yb) - abs($xj - $xb) - abs($yj - $yb) }]
        }
        if { $change < -0.01 } {
          set first [expr { $i + 1 }]
          set path [lreplace $path $first $j {*}[lreverse [lrange $path $first $j]]]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set xa [lindex $xs $i+1]
          set ya [lindex $ys $i+1]
          set before_i [expr { abs($xi - $xa) + abs($yi - $ya) }]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $path
}

proc scan_centre { flops } {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr { $sum_x + [lindex $flop 2] }]
    set sum_y [expr { $sum_y + [lindex $flop 3] }]
  }
  return [list [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
}

# Group the scan flops by leaf net, and the leaf nets by branch: the net above
# them and their depth in the tree, so that an offset group hung high on the
# tree is a branch of its own
set leaves [dict create]
set branch_of [dict create]
foreach inst $flops {
  set box [$inst getBBox]
  set leaf [[$inst findITerm CLK] getNet]
  set name [$leaf getName]
  if { ![dict exists $branch_of $name] } {
    set above {}
    for { set net $leaf } { $net ne "" } { set net [scan_clock_parent $net] } {
      lappend above [$net getName]
    }
    set level [expr { min($::env(SCAN_BRANCH_LEVELS), [llength $above] - 1) }]
    dict set branch_of $name "[lindex $above $level] [llength $above]"
  }
  dict lappend leaves $name [list $inst [dict get $branch_of $name] \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
set branches [dict create]
dict for { leaf members } $leaves {
  dict lappend branches [dict get $branch_of $leaf] {*}$members
}

# Fill one band a chain, from south to north, with whole branches by their
# centre, and split the branch at a band's edge by height. Chain lengths stay
# equal, and the chains keep to their bands.
set ranked {}
dict for { branch members } $branches {
  lappend ranked [list $members {*}[scan_centre $members]]
}
set bands {}
set band {}
set count 0
set total [llength $flops]
foreach entry [lsort -real -index 2 $ranked] {
  set members [lsort -real -index 3 [lindex $entry 0]]
  while { [llength $members] } {
    set room [expr { ([llength $bands] + 1) * $total / $chains - $count }]
    set part [lrange $members 0 $room-1]
    set members [lrange $members $room end]
    lappend band $part
    incr count [llength $part]
    if { [llength $bands] < $chains - 1 && $count == ([llength $bands] + 1) * $total / $chains } {
      lappend bands $band
      set band {}
    }
  }
}
lappend bands $band

# Walk each band from east to west, and end it on the flop nearest to its
# scan output, whose path the functional mode bounds to one cycle. The leaves
# of a branch are balanced closely, so a branch is walked from flop to
# nearest flop regardless of leaf.
set core [$block getCoreArea]
set order {}
set chain 0
foreach band $bands {
  set port_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr { [$port_box xMin] / double($dbu) }]
  set port_y [expr { [$port_box yMin] / double($dbu) }]
  set parts {}
  set last ""
  set best_distance Inf
  foreach part $band {
    foreach flop $part {
      set distance [expr { abs([lindex $flop 2] - $port_x) + abs([lindex $flop 3] - $port_y) }]
      if { $distance < $best_distance } {
        set last [llength $parts]
        set best_distance $distance
      }
    }
    lappend parts [list $part {*}[scan_centre $part]]
  }
  set final [lindex $parts $last 0]
  set x [expr { [$core xMax] / double($dbu) }]
  set y [lindex [scan_centre [concat {*}$band]] 1]
  foreach part [lsort -real -decreasing -index 1 [lreplace $parts $last $last]] {
    set run [scan_untangle [scan_nearest [lmap flop [lindex $part 0] { list $flop {*}[lrange $flop 2 3] }] $x $y]]
    lassign [lrange [lindex $run end] 2 3] x y
    lappend order {*}[scan_end_group $run]
  }
  set run [scan_untangle [scan_nearest [lmap flop $final { list $flop {*}[lrange $flop 2 3] }] $port_x $port_y]]
  lappend order {*}[scan_end_group [lreverse $run]]
  incr chain
}
if { [llength $order] != [llength $flops] } {
  error "scan: the bands hold [llength $order] of [llength $flops] scan flops"
}
set leaf_changes 0
for { set index 1 } { $index < [llength $order] } { incr index } {
  if { [[[lindex $order $index 0] findITerm CLK] getNet] ne [[[lindex $order $index-1 0] findITerm CLK] getNet] } {
    incr leaf_changes
  }
}
puts "scan: [llength $order] scan flops on [dict size $leaves] leaf nets in [dict size $branches] branches, $leaf_changes leaf changes along the chains"

# Stitch chains of equal length, with a lockup latch between branches
scan_stitch $order [scan_cut $order $chains] $::env(REPORTS_DIR)/scan_chains.txt $taps

# Buffer each chain's end at its last flop. The wire to the scan output on
# the west edge can be long, and on the flop's own output it slowed the
# flop's functional path by up to 400 ps.
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port_buffer [[scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  set input [$port_buffer findITerm A]
  set last [[scan_driver [$input getNet]] getInst]
  lassign [$last getLocation] x y
  insert_buffer -net [sta::db_to_sta_net [$input getNet]] -load_pins [list [sta::db_to_sta_pin $input]] \
    -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_end_$chain -net_name scan_end_$chain \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
