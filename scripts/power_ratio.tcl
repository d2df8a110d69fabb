# Standard-cell power of each bench window

package require json

proc say { message } {
  puts "power_ratio: $message"
}

# Silence the kit's notes on output-pin timing groups, repeated for every cell
suppress_message STA 1212

# Read the placed design at the slow corner
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_def $::env(MEASURE_DEF)

# Find clock tree drivers
set tree_drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" } {
      foreach load [$net getITerms] {
        if { [[$load getMTerm] getName] eq "CLK" } {
          incr tree_drivers
          break
        }
      }
    }
  }
}
set ::clock_tree_built [expr { $tree_drivers > 0 }]
read_sdc $::env(MEASURE_SDC)
source $::env(MEASURE_RC)
estimate_parasitics -placement
say "read [llength [get_cells *]] cells from $::env(MEASURE_DEF), $tree_drivers clock tree drivers"

# Leave out the partitions, which have an abstract and no Liberty here
set liberty [dict create]
foreach lib_cell [get_lib_cells */*] {
  dict set liberty [get_name $lib_cell] 1
}
set cells {}
foreach cell [get_cells *] {
  if { [dict exists $liberty [get_property $cell ref_name]] } {
    lappend cells $cell
  }
}

# Take every clock net as ideal until the tree is built. The analysis caps a pin's
# activity at one toggle per slew, and an unbuffered gated clock net has a slew of
# many nanoseconds, which would hide most of the clock's power at full load.
if { !$::clock_tree_built } {
  set clock_nets [dict create]
  foreach pin [get_pins -of_objects $cells] {
    if { [get_property $pin is_clock] } {
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set clock_nets [get_full_name $net] $net
      }
    }
  }
  set clock_pins {}
  foreach net [dict values $clock_nets] {
    foreach pin [get_pins -of_objects $net] {
      if { [dict exists $liberty [get_property [get_cells -of_objects $pin] ref_name]] } {
        lappend clock_pins $pin
      }
    }
  }
  set_assigned_transition 0 $clock_pins
  say "no clock tree: clock nets taken as ideal, [dict size $clock_nets] nets, [llength $clock_pins] pins"
}

# Set one pin's activity from a density per second and a duty
proc annotate { pin density duty } {
  set per_unit [expr { $density * [sta::time_ui_sta 1.0] }]
  set_power_activity -pins $pin -density $per_unit -duty $duty
}

set results [dict create]
set windows [json::json2dict $::env(MEASURE_WINDOWS)]
foreach window [dict keys $windows] {
  set setup [dict get $windows $window]

  # Read the activity table
  set activity [dict create]
  set table [open [dict get $setup activity]]
  while { [gets $table line] >= 0 } {
    lassign $line key density duty
    dict set activity $key [list $density $duty]
  }
  close $table

  # Delete the clocks whose pins have no edge in the window, so that their zero activity propagates
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      if { [dict exists $activity $port] && [lindex [dict get $activity $port] 0] == 0 } {
        say "$window: clock [get_name $clock] deleted, since $port has no edge"
        delete_clock $clock
        break
      }
    }
  }

  # Annotate the ports
  read_vcd -scope $::env(MEASURE_SCOPE) [dict get $setup vcd]

  # Annotate registers and kept cells by name
  set registers 0
  set matched 0
  set kept 0
  set unmatched {}
  set inserted {}
  foreach cell $cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    set master [get_property $cell ref_name]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if { [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] } {
      incr registers
      set key [regsub {\$.*$} $name {}]
      if { [dict exists $activity $key] } {
        lassign [dict get $activity $key] density duty
        foreach pin $outputs {
          if { [string match *N [get_property $pin lib_pin_name]] } {
            annotate $pin $density [expr { 1.0 - $duty }]
          } else {
            annotate $pin $density $duty
          }
        }
        incr matched
      } elseif { [string first {$} $name] < 0 } {
        lappend inserted "$name $master"
      } else {
        lappend unmatched "$name $master"
      }
      continue
    }
    foreach pin $outputs {
      set key "$name.[get_property $pin lib_pin_name]"
      if { [dict exists $activity $key] } {
        lassign [dict get $activity $key] density duty
        annotate $pin $density $duty
        incr kept
      }
    }
  }
  set list [file join [file dirname $::env(MEASURE_RESULT)] $window.unannotated]
  set output [open $list w]
  puts $output [join [concat $unmatched $inserted] \n]
  close $output
  say "$window: $matched of $registers registers annotated by name, [llength $unmatched] with no such\
    name in the trace, [llength $inserted] inserted by the flow (listed in $list), $kept outputs of kept cells"

  # Show the clock gates' activity
  set gates [file join [file dirname $::env(MEASURE_RESULT)] $window.clock_gates]
  set output [open $gates w]
  set running 0
  set total 0
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lassign [get_property $pin activity] density duty origin
      puts $output [format "%s %.4g %.3f %s" [get_full_name $pin] [expr { $density * 1e-9 }] $duty $origin]
      incr total
      if { $density > 0 } {
        incr running
      }
    }
  }
  close $output
  say "$window: $running of $total clock gates pass edges (toggles per ns in $gates)"

  # Sum standard cells, leaving out macros and pads
  set report [file join [file dirname $::env(MEASURE_RESULT)] $window.power.json]
  report_power -format json -digits 6 > $report
  report_power -digits 4
  set file [open $report]
  set groups [json::json2dict [read $file]]
  close $file
  set standard [dict create]
  foreach component { total leakage internal switching } {
    set value [dict get $groups Total $component]
    foreach other { Macro Pad } {
      set value [expr { $value - [dict get $groups $other $component] }]
    }
    dict set standard $component $value
  }
  dict set results $window [dict create cells $standard groups $groups tree $::clock_tree_built registers $registers \
    annotated $matched renamed [llength $unmatched] inserted [llength $inserted] kept $kept]
}

# Hand the figures back as JSON
proc to_json { value } {
  if { [string is double -strict $value] } {
    return $value
  }
  if { [llength $value] % 2 == 0 && [llength $value] > 0 } {
    set items {}
    foreach { key item } $value {
      lappend items "\"$key\": [to_json $item]"
    }
    return "\{[join $items {, }]\}"
  }
  return "\"$value\""
}
set output [open $::env(MEASURE_RESULT) w]
puts $output [to_json $results]
close $output
say "wrote $::env(MEASURE_RESULT)"
