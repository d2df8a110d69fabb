# Buffers of a routed layout by cause

proc say { message } {
  puts "buffer_causes: $message"
}
proc fail { message } {
  say "FAIL $message"
  exit 1
}

set results $::env(RESULTS_DIR)
set stages $::env(BUFFER_STAGES)
set final [lindex $stages end]

# Check the stage databases
set missing {}
foreach stage $stages {
  if { ![file isfile $results/$stage.odb] } {
    lappend missing $stage.odb
  }
}
if { [llength $missing] } {
  fail "missing stage databases in $results: [join $missing {, }]"
}

read_db $results/$final.odb
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
say "[llength [$block getInsts]] instances in $final, [ord::thread_count] threads"

# Group of an instance pin, by the macro, partition pin, cell pin or module
proc pin_group { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
    return clock
  }
  switch -glob -- $cell {
    fakeram_* { return [expr { $pin eq "clk" ? "clock" : "bank" }] }
    fakeregfile_* { return [expr { $pin in { wclk rclk } ? "clock" : "header" }] }
    port_link {
      switch -regexp -- $pin {
        {clk$} { return clock }
        {rst} { return reset }
        {^(scan_|test_mode)} { return scan }
        {^retry_} { return header }
        {^(pipe_|sb_)} { return phy }
        default { return port }
      }
    }
    TIEHI* - TIELO* { return constant }
    ICG* {
      if { $pin in { ENA SE } } {
        return enable
      }
    }
    SDF* {
      if { $pin in { SI SE } } {
        return scan
      }
    }
    DFFASRHQN* {
      if { $pin in { RESETN SETN } } {
        return reset
      }
    }
    DLL* {
      if { [string match scan_lockup* $name] } {
        return scan
      }
    }
  }
  switch -regexp -- $name {
    {^u_clocking\.u_(core|apb)_reset\.} { return reset }
    {^u_fabric\.} { return fabric }
    {^u_pool\.} { return bank }
    {^u_header_store\.} { return header }
    {retry_} { return header }
  }
  return logic
}

# Group of a top port
proc port_group { bterm } {
  set name [$bterm getName]
  if { [$bterm getSigType] eq "CLOCK" } {
    return clock
  }
  switch -regexp -- $name {
    {clk$} { return clock }
    {rst_n$} { return reset }
    {^(scan_|test_mode)} { return scan }
    {^fab_} { return fabric }
    {^(pipe[0-9]|sb[0-9])} { return phy }
  }
  return logic
}

set rules {
  "clock tree      the cell drives a clock net, its tree starts at a clock port or at a clock mux or gate, or it reaches a clock pin"
  "constants       its tree starts at a tie cell"
  "resets          its tree starts at a *rst_n port or in u_clocking.u_core_reset or u_apb_reset, or it reaches a reset pin"
  "scan            its tree starts at a scan_* or test_mode port, or all its sinks are scan pins"
  "otherwise       the group of most of its final sinks, unless they are plain logic; then the group of its tree's start"
}
set pins {
  "enables         ICG ENA and SE pins"
  "scan pins       SI and SE of scan flops, D of scan_lockup latches, scan_* ports, the partitions' scan_* and test_mode pins"
  "reset pins      RESETN and SETN, the partitions' *rst* pins"
  "fabric link     fab_* ports, named cells under u_fabric (synthesis names its registers so, most logic flat)"
  "bank            fakeram_256x128 pins other than clk, named cells under u_pool (all of pool_bank, kept whole)"
  "port words      port_link pins other than clocks, resets, scan, retry_*, pipe_* and sb_*"
  "header, retry   fakeregfile_128x64 pins other than clocks, named cells under u_header_store or named retry_*, port_link retry_* pins"
  "phy             pipe* and sb* ports, the partitions' pipe_* and sb_* pins"
  "other           plain logic (engines, register blocks, top glue) at both ends"
}

# Repeaters: buffers, delay cells, and inverters in pairs
proc output_net { inst } {
  set output [$inst getFirstOutput]
  if { $output eq "NULL" } {
    return NULL
  }
  return [$output getNet]
}
proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}
proc feeds_inverters_only { inst } {
  set net [output_net $inst]
  if { $net eq "NULL" || [llength [$net getBTerms]] } {
    return 0
  }
  set loads [loads_of $net]
  foreach iterm $loads {
    if { ![string match INV* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return [expr { [llength $loads] > 0 }]
}

set kind [dict create]
set inverters {}
foreach inst [$block getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    BUF* { dict set kind $inst buffer }
    HB* { dict set kind $inst delay }
    INV* { lappend inverters $inst }
  }
}
set paired [dict create]
foreach inst $inverters {
  if { [feeds_inverters_only $inst] } {
    dict set paired $inst 1
  }
}
foreach inst $inverters {
  set input [input_iterm $inst]
  set driver [expr { $input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput] }]
  if { [dict exists $paired $inst] || ($driver ne "NULL" && [dict exists $paired [$driver getInst]]) } {
    dict set kind $inst inverter
  }
}
set paired_count [llength [lsearch -all [dict values $kind] inverter]]
say "[dict size $kind] repeaters: buffers, delay cells and $paired_count paired inverters of [llength $inverters]"

# Hard blocks, whose area the wires cross
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Routed length of a net by layer, and its length over hard blocks
set wires [dict create]
set unrouted 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc net_wire { net } {
  global wires blocks dbu unrouted shape shapes
  if { [dict exists $wires $net] } {
    return [dict get $wires $net]
  }
  set layers [dict create]
  set over 0.0
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    set box [$net getTermBBox]
    dict set layers hpwl [expr { ([$box dx] + [$box dy]) / $dbu }]
    incr unrouted
  } else {
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr { [$shape getLength] / $dbu }]
      dict set layers $layer [expr { ([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $length }]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if { $x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1 } {
          continue
        }
        if { $x1 - $x0 >= $y1 - $y0 } {
          set inside [expr { min($x1, $bx1) - max($x0, $bx0) }]
        } else {
          set inside [expr { min($y1, $by1) - max($y0, $by0) }]
        }
        set over [expr { $over + $inside / $dbu }]
      }
    }
  }
  set entry [list $layers $over]
  dict set wires $net $entry
  return $entry
}

# Whether a net runs over a hard block or connects to one
proc touches_block { net } {
  if { $net eq "NULL" } {
    return 0
  }
  if { [lindex [net_wire $net] 1] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

# Start of the tree that feeds a net: group, place and name
proc tree_start { net } {
  global dbu
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    lassign [$driver getAvgXY] ok x y
    set inst [$driver getInst]
    set group [pin_group $driver]
    if { [string match ICG* [[$inst getMaster] getName]]
         || [regexp {^u_clocking\.u_(core|apb)_mux\.} [$inst getName]] } {
      set group clock
    }
    return [list $group [expr { $x / $dbu }] [expr { $y / $dbu }] [$inst getName]/[[$driver getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lassign [$bterm getFirstPinLocation] ok x y
      return [list [port_group $bterm] [expr { $x / $dbu }] [expr { $y / $dbu }] [$bterm getName]]
    }
  }
  return [list none 0 0 undriven]
}

# Find the trees: nets driven by other cells or ports that feed repeaters
set roots [dict create]
dict for {inst cell_kind} $kind {
  set input [input_iterm $inst]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    fail "repeater [$inst getName] has no input net"
  }
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![dict exists $kind [$driver getInst]] } {
    dict lappend roots $net $inst
  }
}
say "[dict size $roots] trees of repeaters"

# Walk each tree to its final sinks, then gather the sinks' groups and
# their farthest distance from the tree's start up through the tree
proc add_sink { inst group x y } {
  upvar counts counts far far root_x root_x root_y root_y
  set inst_counts [dict get $counts $inst]
  dict incr inst_counts $group
  dict set counts $inst $inst_counts
  set distance [expr { abs($x - $root_x) + abs($y - $root_y) }]
  if { $distance > [dict get $far $inst] } {
    dict set far $inst $distance
  }
}

set cells [dict create]
set net_rows {}
set tree 0
dict for {root members} $roots {
  incr tree
  lassign [tree_start $root] root_group root_x root_y root_label
  set order {}
  set stack $members
  set parent [dict create]
  set counts [dict create]
  set far [dict create]
  while { [llength $stack] } {
    set inst [lindex $stack end]
    set stack [lreplace $stack end end]
    lappend order $inst
    dict set counts $inst {}
    dict set far $inst 0.0
    set net [output_net $inst]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      if { [dict exists $kind $load] } {
        dict set parent $load $inst
        lappend stack $load
      } else {
        lassign [$iterm getAvgXY] ok x y
        add_sink $inst [pin_group $iterm] [expr { $x / $dbu }] [expr { $y / $dbu }]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      add_sink $inst [port_group $bterm] [expr { $x / $dbu }] [expr { $y / $dbu }]
    }
  }
  foreach inst [lreverse $order] {
    if { [dict exists $parent $inst] } {
      set up [dict get $parent $inst]
      set up_counts [dict get $counts $up]
      dict for {group count} [dict get $counts $inst] {
        dict incr up_counts $group $count
      }
      dict set counts $up $up_counts
      if { [dict get $far $inst] > [dict get $far $up] } {
        dict set far $up [dict get $far $inst]
      }
    }
  }

  # Decide each cell's group
  foreach inst $order {
    set net [output_net $inst]
    set sinks [dict get $counts $inst]
    if { ($net ne "NULL" && [$net getSigType] eq "CLOCK") || $root_group eq "clock" || [dict exists $sinks clock] } {
      set group clock
    } elseif { $root_group eq "constant" } {
      set group constant
    } elseif { $root_group eq "reset" || [dict exists $sinks reset] } {
      set group reset
    } elseif { $root_group eq "scan" || ([dict size $sinks] == 1 && [dict exists $sinks scan]) } {
      set group scan
    } else {
      set group ""
      set best 0
      foreach candidate { enable scan fabric bank port header phy logic } {
        if { [dict exists $sinks $candidate] && [dict get $sinks $candidate] > $best } {
          set group $candidate
          set best [dict get $sinks $candidate]
        }
      }
      if { $group in { "" logic } } {
        set group [expr { $root_group in { none logic } ? "other" : $root_group }]
      }
    }
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set span [format %.2f [dict get $far $inst]]
    if { $net ne "NULL" } {
      lappend net_rows [list $net $group 1.0 $span]
    }
    set at_block [expr { [touches_block $net] || [touches_block [[input_iterm $inst] getNet]] }]
    if { ![dict exists $parent $inst] } {
      lappend net_rows [list $root $group [expr { 1.0 / [llength $members] }] $span]
    }
    dict set cells [$inst getName] [list [$master getName] [dict get $kind $inst] [format %.5f $area] $group \
      $tree $span [tcl::mathop::+ 0 {*}[dict values $sinks]] $at_block $root_label]
  }
}
if { [dict size $cells] != [dict size $kind] } {
  fail "[expr { [dict size $kind] - [dict size $cells] }] repeaters lie on no tree"
}

# Measure the nets that the repeaters drive and the trees start on. A tree's
# starting net is shared among the repeaters on it.
set output [open $::env(BUFFER_NETS) w]
puts $output [join { net group weight span_um length_um over_blocks_um routed layers_um } \t]
foreach row $net_rows {
  lassign $row net group weight span
  lassign [net_wire $net] layers over
  set length [tcl::mathop::+ 0.0 {*}[dict values $layers]]
  set layer_text [join [lmap {layer value} $layers { format "%s=%.3f" $layer $value }] ,]
  puts $output [join [list [$net getName] $group [format %.4f $weight] $span [format %.3f $length] [format %.3f $over] \
    [expr { [dict exists $layers hpwl] ? 0 : 1 }] [expr { $layer_text eq "" ? "-" : $layer_text }]] \t]
}
close $output
say "groups given to [dict size $cells] repeaters on $tree trees, [dict size $wires] nets measured, $unrouted without routed wires"

# Find the stage in which each cell appears and stays on to the end
ord::clear
set first [dict create]
set remaining [dict keys $cells]
for { set index [expr { [llength $stages] - 2 }] } { $index >= 0 && [llength $remaining] } { incr index -1 } {
  set stage [lindex $stages $index]
  if { [catch { read_db $results/$stage.odb } message] } {
    fail "could not read $stage.odb: $message"
  }
  set stage_block [ord::get_db_block]
  set kept {}
  foreach name $remaining {
    if { [$stage_block findInst $name] eq "NULL" } {
      dict set first $name [lindex $stages $index+1]
    } else {
      lappend kept $name
    }
  }
  say "$stage: [llength $kept] of [llength $remaining] cells already there"
  set remaining $kept
  ord::clear
}
foreach name $remaining {
  dict set first $name [lindex $stages 0]
}

# Write the cells for the merger
set output [open $::env(BUFFER_CELLS) w]
puts $output "# stages [join $stages { }]"
foreach rule $rules {
  puts $output "# rule $rule"
}
foreach rule $pins {
  puts $output "# pins $rule"
}
puts $output [join { name master kind area_um2 group tree span_um sinks at_block tree_start stage } \t]
dict for {name row} $cells {
  puts $output [join [concat [list $name] $row [list [dict get $first $name]]] \t]
}
close $output
say "wrote $::env(BUFFER_CELLS) and $::env(BUFFER_NETS)"
