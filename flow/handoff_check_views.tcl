# Read back the abstract and timing views of a level

set cell_name $::env(HANDOFF_CELL)
set failures {}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL" || $master eq ""} {
  puts "views: FAIL no macro $cell_name in $::env(HANDOFF_LEF)"
  exit 1
}
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views: %s is a %s macro of %.3f x %.3f um" $cell_name [$master getType] \
  [expr {double($width) / $unit}] [expr {double($height) / $unit}]]

# Sort the pin shapes by the edge that they touch
proc edge_of {box width height} {
  set sides {}
  if {[$box yMax] == $height} { lappend sides north }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box xMin] == 0} { lappend sides west }
  if {[$box xMax] == $width} { lappend sides east }
  if {$sides eq ""} { return inside }
  return [join $sides +]
}

set signal_pins {}
set signal_counts {}
set supply_layers {}
set table [open $::env(HANDOFF_PIN_TABLE) w]
puts $table [format "%-28s %-6s %-6s %-6s %10s %10s" pin dir layer edge x_um y_um]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      incr shapes
      if {$type in {POWER GROUND}} {
        dict lappend supply_layers $name $layer
      } else {
        set edge [edge_of $box $width $height]
        dict incr signal_counts "$edge $layer"
        puts $table [format "%-28s %-6s %-6s %-6s %10.3f %10.3f" $name [string tolower [$mterm getIoType]] $layer $edge \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
      }
    }
  }
  if {$shapes == 0} {
    lappend failures "pin $name has no shape"
  }
  if {$type ni {POWER GROUND}} {
    dict set signal_pins $name [string tolower [$mterm getIoType]]
  }
}

close $table
puts "views: [dict size $signal_pins] signal pins, shapes by edge and layer, listed in [file tail $::env(HANDOFF_PIN_TABLE)]:"
foreach key [lsort [dict keys $signal_counts]] {
  puts [format "views:   %-12s %-4s %5d" {*}$key [dict get $signal_counts $key]]
  if {[lindex $key 0] eq "inside"} {
    lappend failures "[dict get $signal_counts $key] signal pin shapes on [lindex $key 1] reach no edge"
  }
}

# Supply pins and the layers that they must stand on
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply]} {
    lappend failures "no supply pin $supply"
    continue
  }
  set layers [lsort -unique [dict get $supply_layers $supply]]
  set shapes [llength [dict get $supply_layers $supply]]
  puts "views: supply $supply, $shapes shapes on [join $layers {, }]"
  foreach layer $::env(HANDOFF_SUPPLY_LAYERS) {
    if {$layer ni $layers} {
      lappend failures "supply pin $supply has no shape on $layer"
    }
  }
}

set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
puts "views: obstructions on [join [dict keys $obstructions] { }]"
foreach layer $::env(HANDOFF_BLOCKED_LAYERS) {
  if {![dict exists $obstructions $layer]} {
    lappend failures "no obstruction on $layer"
  }
}

# Each corner's timing view against the abstract
foreach liberty $::env(HANDOFF_LIBERTY) {
  set before [get_libs -quiet *]
  read_liberty $liberty
  set library ""
  foreach candidate [get_libs -quiet *] {
    if {$candidate ni $before} { set library $candidate }
  }
  set cell [get_lib_cells -quiet [get_name $library]/$cell_name]
  if {$cell eq ""} {
    lappend failures "[file tail $liberty] has no cell $cell_name"
    continue
  }

  set liberty_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} {
      dict set liberty_pins [get_name $port] [get_property $port direction]
    }
  }
  foreach name [dict keys $signal_pins] {
    if {![dict exists $liberty_pins $name]} {
      lappend failures "[file tail $liberty] lacks pin $name"
    } elseif {[dict get $liberty_pins $name] ne [dict get $signal_pins $name]} {
      lappend failures "[file tail $liberty] pin $name is [dict get $liberty_pins $name], the abstract's [dict get $signal_pins $name]"
    }
  }
  foreach name [dict keys $liberty_pins] {
    if {![dict exists $signal_pins $name]} {
      lappend failures "[file tail $liberty] pin $name is not in the abstract"
    }
  }

  # Count the arcs by kind, and the clock pins that arcs start from
  set roles {}
  set clocks {}
  set scan_checks 0
  set scan_outputs 0
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "" : [get_name $from]}]
    set to [get_name [$arc_set to]]
    dict incr roles $role
    if {$role eq "Reg Clk to Q" || [string match "setup*" $role] || [string match "hold*" $role]} {
      dict set clocks $from 1
    }
    if {$from eq "scan_clk" && [string match "setup*" $role] && [string match "scan_in*" $to]} { incr scan_checks }
    if {$from eq "scan_clk" && $role eq "Reg Clk to Q" && [string match "scan_out*" $to]} { incr scan_outputs }
  }
  set summary [join [lmap role [lsort [dict keys $roles]] { format "%s %d" $role [dict get $roles $role] }] ", "]
  puts "views: [file tail $liberty]: [dict size $liberty_pins] pins; arcs: $summary"
  puts "views: [file tail $liberty]: clock pins [join [lsort [dict keys $clocks]] { }]"
  puts "views: [file tail $liberty]: scan_clk arcs, $scan_checks setup checks on scan inputs and $scan_outputs to scan outputs"
  foreach clock $::env(HANDOFF_CLOCK_PINS) {
    if {[llength [lsearch -all -glob [dict keys $clocks] $clock]] == 0} {
      lappend failures "[file tail $liberty] has no arc from clock pin $clock"
    }
  }
  if {$scan_checks == 0 || $scan_outputs == 0} {
    lappend failures "[file tail $liberty] has no scan shift arcs"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "views: FAIL $failure"
  }
  exit 1
}
puts "views: $cell_name abstract and [llength $::env(HANDOFF_LIBERTY)] timing views read back"
