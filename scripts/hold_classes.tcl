# Hold cells by the path that they pad

# Hold buffers by the repair's names, and delay cells by type
proc hold_cell { inst } {
  return [expr { [string match hold* [lindex [split [$inst getName] /] end]]
                 || [regexp {^HB[0-9]} [[$inst getMaster] getName]] }]
}

proc hold_register { inst } {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc hold_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Pins and ports at the end of a string of hold cells
proc hold_sinks { inst } {
  set sinks {}
  set queue [list $inst]
  while { [llength $queue] } {
    set queue [lassign $queue cell]
    set output [hold_output $cell]
    if { $output eq "NULL" || [set net [$output getNet]] eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { $iterm eq $output || [$iterm isOutputSignal] } {
        continue
      }
      if { [hold_cell [$iterm getInst]] } {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# Scan pins: a scan flop's SI, a lockup latch's D and the scan outputs
proc hold_scan_sink { sink } {
  if { [string match *dbBTerm* $sink] } {
    return [string match scan_out* [$sink getName]]
  }
  set master [[$sink getInst] getMaster]
  set pin [[$sink getMTerm] getName]
  return [expr { ([string match SDF* [$master getName]] && $pin eq "SI")
                 || ([regexp {^D[HL]L} [$master getName]] && $pin eq "D") }]
}

# Whether a clock net lies below a cell of the early offset group
proc hold_early_clock { net } {
  if { [dict exists $::hold_early_clocks $net] } {
    return [dict get $::hold_early_clocks $net]
  }
  set early 0
  set visited $net
  for { set level 0 } { $level < 16 && $net ne "NULL" } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match offset_early* [$inst getName]] } {
      set early 1
      break
    }
    if { ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]] getNet]
  }
  dict set ::hold_early_clocks $visited $early
  return $early
}

# Whether a net is launched, through logic, from a register of the early group
proc hold_early_net { net } {
  if { [dict exists $::hold_early_nets $net] } {
    return [dict get $::hold_early_nets $net]
  }
  dict set ::hold_early_nets $net 0
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set early 0
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    set early 0
  } elseif { [hold_register $inst] } {
    set clock [$inst findITerm CLK]
    if { $clock ne "NULL" && [$clock getNet] ne "NULL" } {
      set early [hold_early_clock [$clock getNet]]
    }
  } else {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [hold_early_net [$iterm getNet]] } {
        set early 1
        break
      }
    }
  }
  dict set ::hold_early_nets $net $early
  return $early
}

# Input net of a string of buffers, from its last cell back to its driver
proc hold_source { net } {
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc hold_area { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Count the hold cells of each class, and the scan hops across leaf nets; returns report lines
proc hold_classes { block cell_area } {
  set lines {}
  set ::hold_early_clocks [dict create]
  set ::hold_early_nets [dict create]
  set classes { scan {scan hops} early {early offset group} select {bank select pads} functional {functional paths} }
  set count [dict create]
  set area [dict create]
  foreach class [dict keys $classes] {
    dict set count $class 0
    dict set area $class 0.0
  }
  set hop_cells [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![hold_cell $inst] } {
      continue
    }
    set sinks [hold_sinks $inst]
    set scan_sinks {}
    foreach sink $sinks {
      if { [hold_scan_sink $sink] } {
        lappend scan_sinks $sink
      }
    }
    if { [string match hold_select* [lindex [split [$inst getName] /] end]] } {
      set class select
    } elseif { [llength $scan_sinks] } {
      set class scan
      foreach sink $scan_sinks {
        if { ![string match *dbBTerm* $sink] } {
          dict incr hop_cells [[$sink getInst] getName]
        }
      }
    } else {
      set input [$inst findITerm A]
      set class functional
      if { $input ne "NULL" && [$input getNet] ne "NULL" && [hold_early_net [$input getNet]] } {
        set class early
      }
    }
    dict incr count $class
    dict set area $class [expr { [dict get $area $class] + [hold_area $inst] }]
  }
  dict for { class label } $classes {
    lappend lines [format "%-20s %6d cells %9.2f um2 %5.2f%% of the standard-cell area" $label \
      [dict get $count $class] [dict get $area $class] [expr { 100.0 * [dict get $area $class] / $cell_area }]]
  }

  # Scan hops between flops, on one leaf net of the clock or across two
  set hops { same 0 across 0 }
  set padded { same 0 across 0 }
  set latches 0
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] eq "NULL" } {
      continue
    }
    set driver [hold_source [$scan_input getNet]]
    if { $driver eq "NULL" } {
      continue
    }
    set launch [$driver getInst]
    if { [regexp {^D[HL]L} [[$launch getMaster] getName]] } {
      incr latches
      continue
    }
    if { ![string match SDF* [[$launch getMaster] getName]] } {
      continue
    }
    set kind [expr { [[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "same" : "across" }]
    dict incr hops $kind
    if { [dict exists $hop_cells [$inst getName]] } {
      dict incr padded $kind [dict get $hop_cells [$inst getName]]
    }
  }
  lappend lines [format "scan hops on one leaf net %d with %d hold cells, across leaf nets %d with %d, behind lockup latches %d" \
    [dict get $hops same] [dict get $padded same] [dict get $hops across] [dict get $padded across] $latches]
  return $lines
}
