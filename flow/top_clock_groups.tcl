# Top clock groups

# Register clock pins, as database pins, of the instances that own the given pins
proc register_clock_pins { pins } {
  set clock_pins {}
  set seen {}
  foreach pin $pins {
    if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm in { NULL "" } } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] is_register_clock] } {
        lappend clock_pins $iterm
      }
    }
  }
  return $clock_pins
}

# Memory instances of the pool
proc pool_banks { } {
  return [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
}

# One-hot bank selects of the pool, which the netlist keeps by name
proc pool_select_nets { } {
  return [get_nets -hierarchical -quiet {u_pool.*select*}]
}

# Early group: the registers that feed the bank selects, which are the
# engines' and the fabric link's request registers and the arbiters' pointers
proc early_clock_pins { } {
  set drivers [get_pins -of_objects [pool_select_nets] -filter "direction == output"]
  return [register_clock_pins [get_fanin -to $drivers -startpoints_only]]
}

# Late group: the registers that capture bank read data
proc late_clock_pins { } {
  set outputs [get_pins -of_objects [pool_banks] -filter "direction == output"]
  set ends {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    if { [get_property $pin direction] eq "input" } {
      lappend ends $pin
    }
  }
  return [register_clock_pins $ends]
}

# Clock pins of the memories
proc memory_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] eq "port_link" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni { POWER GROUND }
           && [get_property [sta::db_to_sta_pin $iterm] is_clock] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Arrival of the rising clock edge at a pin, at the slow and the fast corner
proc late_arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc early_arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}

# Output pin of an instance, and its first signal input
proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock nets from a leaf net up through the tree's buffers to the nearest
# clock gate or mux, each as {net arrival-at-its-driver}, leaf first
proc clock_nets_above { net } {
  set chain {}
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    lappend chain [list $net [late_arrival $driver]]
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[input_pin $inst] getNet]
  }
  return $chain
}

# Group database pins by the net that they are on
proc pins_by_net { iterms } {
  set groups {}
  foreach iterm $iterms {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  return $groups
}

# Centre of a set of database pins, in microns
proc pins_centre { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [mean $xs] / $dbu }] [expr { [mean $ys] / $dbu }]]
}

# Remove the buffers that drive nothing, from a net up to the first driver
# that still has a load; returns how many went
proc remove_unloaded_buffers { net } {
  set removed 0
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set net [[input_pin $buffer] getNet]
    odb::dbInst_destroy $buffer
    incr removed
  }
  return $removed
}

# Mean of a list
proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
}
