# Scan chain procedures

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

proc scan_sync_first_stage { flop } {
  return [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $flop 0] getName]]
}

# End a group of flops on one that is no synchronizer's first stage. The lockup
# latch behind the last flop is a second load on its output, which the
# crossing check refuses even in functional mode.
proc scan_end_group { members } {
  for { set index [expr { [llength $members] - 1 }] } { $index > 0 } { incr index -1 } {
    if { ![scan_sync_first_stage [lindex $members $index]] } {
      break
    }
  }
  if { $index < [llength $members] - 1 } {
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }
  return $members
}

# Cut an order into chains of equal length, never ending on a synchronizer's first stage
proc scan_cut { order chains } {
  set cuts {}
  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set end [expr { ($chain + 1) * [llength $order] / $chains - 1 }]
    if { $end < $start } {
      set end $start
    }
    while { $end < [llength $order] - 1 && [scan_sync_first_stage [lindex $order $end]] } {
      incr end
    }
    if { [scan_sync_first_stage [lindex $order $end]] } {
      error "scan: chain $chain would end on the synchronizer stage [[lindex $order $end 0] getName]"
    }
    lappend cuts [list $start $end]
    set start [expr { $end + 1 }]
  }
  return $cuts
}

# Net that feeds a chain, past the scan input's port buffer; without one, a
# buffer goes in at the port, since the port buffering skips inputs under case
# analysis, and is kept from later repair, which may drop it
proc scan_chain_source { chain } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set source [$port getNet]
  if { $source eq "NULL" } {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $source
  }
  foreach iterm [$source getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $source
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set x [expr { min(max([[$port getBBox] xMin], [$core xMin]), [$core xMax] - $width) }]
  $buffer setLocation $x [expr { [$core yMax] - [[$buffer getMaster] getHeight] }]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $source
}

# Buffer that drives a chain's scan output, in place of the constant that drove it
proc scan_chain_sink { chain near } {
  set block [ord::get_db_block]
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
    if { $constant ne "NULL" } {
      [$buffer findITerm A] disconnect
      scan_remove_constant $constant
    }
  } else {
    scan_remove_constant $sink
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $sink
    scan_place_at $buffer $near
  }
  return $buffer
}

# Stitch each cut of the order from its scan input to its scan output, with a
# lockup latch wherever the second field of the flops, their clock domain,
# changes, and list the chains in the report. A flop named in taps drives its
# hop through the net given there.
proc scan_stitch { order cuts report_file { taps {} } } {
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set report [open $report_file w]
  set lockups 0
  for { set chain 0 } { $chain < [llength $cuts] } { incr chain } {
    lassign [lindex $cuts $chain] first last
    set source [scan_chain_source $chain]

    # Link the flops, with a lockup latch where the domain changes
    set previous ""
    set chain_lockups 0
    foreach flop [lrange $order $first $last] {
      lassign $flop inst domain
      if { $previous ne "" && [lindex $previous 1] ne $domain } {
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
      if { [dict exists $taps [$inst getName]] } {
        set source [$block findNet [dict get $taps [$inst getName]]]
      } else {
        set source [scan_net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
      }
      set previous $flop
    }
    incr lockups $chain_lockups

    [[scan_chain_sink $chain [lindex $previous 0]] findITerm A] connect $source

    set length [expr { $last - $first + 1 }]
    puts "scan: chain $chain has $length flops and $chain_lockups lockup latches"
    puts $report "chain $chain flops $length lockups $chain_lockups first [[lindex $order $first 0] getName] last [[lindex $order $last 0] getName]"
  }
  close $report

  # Join the new cells to the supplies
  global_connect
  puts "scan: [llength $order] flops on [llength $cuts] chains, $lockups lockup latches"
  return $lockups
}
