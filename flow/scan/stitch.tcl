# Scan chain stitching by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Return the driving pin of a net, or NULL for a port or no driver
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through buffers, inverters and clock gates to the root of its tree,
# the clock mux or port whose tree the clock tree builder balances as one
proc scan_clock_root { net } {
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}

# Give a pin its own net if it has none
proc scan_net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cell that drives a net, and the net if nothing else is on it
proc scan_remove_constant { net } {
  set driver [scan_driver $net]
  if { $driver ne "NULL" } {
    set tie [$driver getInst]
    if { ![string match TIE* [[$tie getMaster] getName]] } {
      error "scan: [$net getName] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Place a new cell on top of an existing one, for the legalizer to settle
proc scan_place_at { inst near } {
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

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

  # End the tree on a flop that is no synchronizer's first stage. The lockup
  # latch behind the last flop is a second load on its output, which the
  # crossing check refuses even in functional mode.
  for { set index [expr { [llength $members] - 1 }] } { $index > 0 } { incr index -1 } {
    if { ![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $members $index 0] getName]] } {
      break
    }
  }
  if { $index < [llength $members] - 1 } {
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }
  lappend order {*}$members
}
puts "scan: [llength $flops] scan flops on [dict size $trees] clock trees"

# Cut the order into chains of equal length, never ending on a synchronizer's first stage
set cuts {}
set start 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set end [expr { ($chain + 1) * [llength $order] / $chains - 1 }]
  if { $end < $start } {
    set end $start
  }
  while { $end < [llength $order] - 1 \
      && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $end 0] getName]] } {
    incr end
  }
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $end 0] getName]] } {
    error "scan: chain $chain would end on the synchronizer stage [[lindex $order $end 0] getName]"
  }
  lappend cuts [list $start $end]
  set start [expr { $end + 1 }]
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [lindex $cuts $chain] first last

  # Start at the scan input, past its port buffer if it has one
  set port [$block findBTerm "scan_in\[$chain\]"]
  set source [$port getNet]
  if { $source eq "NULL" } {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $source
  }
  set buffered 0
  foreach iterm [$source getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set source [[[$iterm getInst] findITerm Y] getNet]
      set buffered 1
      break
    }
  }

  # Buffer the scan input here, since the port buffering skips inputs under
  # case analysis; keep the buffer from later repair, which may drop it
  if { !$buffered } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $source
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set x [expr { min(max([[$port getBBox] xMin], [$core xMin]), [$core xMax] - $width) }]
    $buffer setLocation $x [expr { [$core yMax] - [[$buffer getMaster] getHeight] }]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }

  # Link the flops, with a lockup latch where the clock tree changes
  set previous ""
  set chain_lockups 0
  foreach flop [lrange $order $first $last] {
    lassign $flop inst root
    if { $previous ne "" && [lindex $previous 1] ne $root } {
      set before [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $source
      scan_place_at $latch $before
      incr chain_lockups
    }
    [$inst findITerm SI] connect $source
    set source [scan_net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    set previous $flop
  }
  incr lockups $chain_lockups

  # End at the scan output, in place of the constant that drove it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink [$port getNet]
  if { $sink eq "NULL" } {
    set sink [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $sink
  }
  set driver [scan_driver $sink]
  if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set buffer [$driver getInst]
    set constant [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    scan_remove_constant $constant
  } else {
    scan_remove_constant $sink
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $sink
    scan_place_at $buffer [lindex $previous 0]
  }
  [$buffer findITerm A] connect $source

  set length [expr { $last - $first + 1 }]
  puts "scan: chain $chain has $length flops and $chain_lockups lockup latches"
  puts $report "chain $chain flops $length lockups $chain_lockups first [[lindex $order $first 0] getName] last [[lindex $order $last 0] getName]"
}
close $report

# Join the new cells to the supplies
global_connect
puts "scan: [llength $order] flops on $chains chains, $lockups lockup latches"
