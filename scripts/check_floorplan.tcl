# Floorplan and scan check

set failures 0
proc fail { message } {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}
proc note { message } {
  puts "check_floorplan: $message"
}

# Targets of each level: pin sides by pattern (first match wins), layers and supply layers
set targets {
  port_link {
    utilization {58 70}
    aspect 2.0
    routing {M2 M5}
    supply {M1 M2 M5 M6}
    supply_pins M6
    chains 4
    sides {
      pipe_* south
      * north
    }
  }
  link_top {
    routing {M2 M7}
    supply {M1 M2 M5 M6 M7 M8 M9}
    supply_pins M9
    chains 4
    sides {
      pipe* south
      fab_* north
      core_clk north
      {scan_in\[[0-3]\]} west
      {scan_out\[[0-3]\]} west
      scan_in* south
      scan_out* south
      * west
    }
  }
}
set level $::env(CHECK_LEVEL)
set target [dict get $targets $level]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
note "$level from $::env(CHECK_ODB)"

# Routing layers of the flow's settings
set routing [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
if { $routing ne [dict get $target routing] } {
  fail "signal layers are [join $routing -], not [join [dict get $target routing] -]"
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $routing 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $routing 1]] getRoutingLevel]
note "signal layers [join $routing -]"

# Outline aspect and utilization of the standard cells, taps included
if { [dict exists $target aspect] } {
  set aspect [expr { double([$die dy]) / [$die dx] }]
  if { abs($aspect - [dict get $target aspect]) > 0.01 * [dict get $target aspect] } {
    fail [format "outline is %.3f high for 1 wide, not %.1f" $aspect [dict get $target aspect]]
  }
  note [format "outline %.3f x %.3f um" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area) }]
note [format "utilization %.1f%% of the core outside macros" $utilization]
if { [dict exists $target utilization] } {
  lassign [dict get $target utilization] least most
  if { $utilization < $least || $utilization > $most } {
    fail [format "utilization %.1f%% is outside %s to %s%%" $utilization $least $most]
  }
}

# Pin sides and layers
set sides [dict get $target sides]
set wrong 0
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set want ""
  foreach { pattern side } $sides {
    if { [string match $pattern $name] } {
      set want $side
      break
    }
  }
  set pins [$bterm getBPins]
  if { ![llength $pins] } {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [dict create \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }] \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if { $side ne $want } {
    incr wrong
    if { $wrong <= 10 } {
      fail "pin $name is on the $side edge, not the $want"
    }
  }
  if { [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest } {
    fail "pin $name is on [$layer getName], outside the signal layers"
  }
  dict set pin_x $name $x
}
if { $wrong > 10 } {
  fail "[expr { $wrong - 10 }] more pins on the wrong edge"
}
note "[llength [$block getBTerms]] pins checked for edge and layer"

# Lane order of the partition: lane 0 wholly west of lane 1
if { $level eq "port_link" } {
  set lane0 [dict values [dict filter $pin_x key pipe_?x0_*]]
  set lane1 [dict values [dict filter $pin_x key pipe_?x1_*]]
  if { [tcl::mathfunc::max {*}$lane0] >= [tcl::mathfunc::min {*}$lane1] } {
    fail "PIPE lane 0 pins are not all west of lane 1"
  }
  note "PIPE lane order checked"
}

# Supply layers of straps and rails (via stacks left out), and supply pins on the layer that the parent joins
set layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && max([$wire getDX], [$wire getDY]) > $dbu } {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if { [dict keys $pin_layers] ne [dict get $target supply_pins] } {
    fail "supply pins of [$net getName] are on {[dict keys $pin_layers]}, not {[dict get $target supply_pins]}"
  }
}
foreach layer [dict keys $layers] {
  if { $layer ni [dict get $target supply] } {
    fail "supply wires on $layer, outside [dict get $target supply]"
  }
}
note "supply wires on [lsort [dict keys $layers]]"

# Macros: halo kept free of cells
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set crowded 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if { [[$other getMaster] isBlock] } {
      continue
    }
    if { [$near xMax] > [$box xMin] - $halo_x && [$near xMin] < [$box xMax] + $halo_x \
        && [$near yMax] > [$box yMin] - $halo_y && [$near yMin] < [$box yMax] + $halo_y } {
      incr crowded
    }
  }
  if { $crowded } {
    fail "$crowded cells inside the halo of [$inst getName]"
  }
}
note "[llength $macros] macros checked for halos"

# Return the side of a macro that its signal pins face, after its orientation
proc pin_side { inst } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" && [llength [[$iterm getMTerm] getMPins]] } {
      set box [$iterm getBBox]
      set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
      incr count
    }
  }
  set box [$inst getBBox]
  return [expr { $sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east" }]
}

# Top: partitions in a row on the south edge, bank pairs facing their arbiter, regfiles facing the pool
if { $level eq "link_top" } {
  set previous ""
  for { set port 0 } { $port < 8 } { incr port } {
    set inst [$block findInst u_port$port]
    if { $inst eq "NULL" } {
      fail "partition u_port$port is missing"
      continue
    }
    set box [$inst getBBox]
    if { [$inst getOrient] ne "R0" } {
      fail "u_port$port is [$inst getOrient], not R0"
    }
    if { [$box yMin] - [$die yMin] > 10 * $dbu } {
      fail "u_port$port is [expr { ([$box yMin] - [$die yMin]) / double($dbu) }] um off the south edge"
    }
    if { $previous ne "" } {
      set channel [expr { ([$box xMin] - [$previous xMax]) / double($dbu) }]
      if { $channel <= 0 || $channel > 12 } {
        fail "channel west of u_port$port is $channel um, not above 0 and at most 12"
      }
    }
    set previous $box

    # Each PIPE pin of the partition right above the top's own
    set misplaced 0
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if { ![regsub {^pipe_} $name "pipe${port}_" top] || ![dict exists $pin_x $top] } {
        continue
      }
      set box [$iterm getBBox]
      if { abs(([$box xMin] + [$box xMax]) / 2 - [dict get $pin_x $top]) > 0.05 * $dbu } {
        incr misplaced
      }
    }
    if { $misplaced } {
      fail "$misplaced PIPE pins of u_port$port are not right above the top's pins"
    }
  }
  note "partitions checked for row, channels and PIPE pins"

  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { $master eq "fakeram_256x128" && [regexp {u_(west|east)\.} $name -> side] } {
      set want [expr { $side eq "west" ? "east" : "west" }]
      if { [pin_side $inst] ne $want } {
        fail "bank $name ([$inst getOrient]) has its pins on the [pin_side $inst] side, not facing its arbiter"
      }
    } elseif { $master eq "fakeregfile_128x64" } {
      set box [$inst getBBox]
      set want [expr { [$box xMin] < [$die dx] / 2 ? "east" : "west" }]
      if { [pin_side $inst] ne $want } {
        fail "regfile $name has its pins on the [pin_side $inst] side, away from the pool"
      }
    }
  }
  note "macro orientations checked"
}

# Scan chains: trace each from scan_in to scan_out
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict set flops [$inst getName] 0
  }
}

# Return the pins that a net drives
proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend result $iterm
    }
  }
  return $result
}

# Follow a clock net back through buffers, inverters and clock gates to the root of its tree
proc clock_root { net } {
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Find the next chain element behind a net, through buffers and inverters
proc chain_next { net port } {
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return [list end NULL]
      }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] && $pin eq "SI" } {
        return [list flop $inst]
      } elseif { [string match DLL* $master] && $pin eq "D" } {
        return [list lockup $inst]
      } elseif { [regexp {^(BUF|INV)} $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none NULL]
}

set chains [dict get $target chains]
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous ""
  set lockup 0
  set last_flop ""
  set ended 0
  while { $net ne "NULL" } {
    lassign [chain_next $net "scan_out\[$chain\]"] kind inst
    if { $kind eq "end" } {
      set ended 1
      break
    } elseif { $kind eq "lockup" } {
      set lockup 1
      set net [[$inst findITerm Q] getNet]
    } elseif { $kind eq "flop" } {
      set name [$inst getName]
      if { ![dict exists $flops $name] || [dict get $flops $name] } {
        fail "chain $chain reaches $name twice"
        break
      }
      dict set flops $name 1
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if { $previous ne "" && $previous ne $root && !$lockup } {
        fail "chain $chain changes clock tree at $name without a lockup latch"
      }
      set previous $root
      set lockup 0
      set last_flop $name
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      break
    }
  }
  if { !$ended } {
    fail "chain $chain stops after $length flops, short of scan_out\[$chain\]"
  }
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) $last_flop] } {
    fail "chain $chain ends on the synchronizer stage $last_flop"
  }
  lappend lengths $length
  note "chain $chain: $length flops, last $last_flop"
}
set missing [llength [dict keys [dict filter $flops value 0]]]
if { $missing } {
  fail "$missing scan flops are on no chain"
}
if { [llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * [tcl::mathfunc::max {*}$lengths] + 1 } {
  fail "chains are unbalanced: $lengths"
}

# Scan enable: every SE pin reached from scan_en through a tree of buffers and inverters alone
set reached 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while { [llength $pending] } {
  set pending [lassign $pending net]
  set widest [expr { max($widest, [llength [loads $net]]) }]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master] } {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE" } {
      incr reached
    }
  }
}
if { $reached != [dict size $flops] } {
  fail "scan_en reaches $reached of [dict size $flops] scan enable pins"
}
if { $widest > 128 } {
  fail "a scan_en net drives $widest pins; the enable needs a buffer tree"
}
note "scan_en reaches $reached scan flops, at most $widest loads on a net of its tree"

if { $failures } {
  note "$failures failures"
  exit 1
}
note "passed"
