# Read back a level's netlist, parasitics and constraints

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Link without black boxes, so that a cell missing from the libraries fails
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes $::env(HANDOFF_CELL)

set cells [get_cells *]
set untimed 0
foreach cell $cells {
  if {[get_property $cell liberty_cell] eq ""} {
    incr untimed
  }
}
puts "netlist: [file tail $::env(HANDOFF_NETLIST)] linked, [llength $cells] cells, [llength [get_ports *]] ports"
if {$untimed} {
  puts "netlist: FAIL $untimed cells have no timing view"
  exit 1
}
set blocks {}
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {$master in $::env(HANDOFF_BLOCKS)} {
    dict incr blocks $master
  }
}
dict for {master count} $blocks {
  puts "netlist: $count copies of $master"
}

if {![info exists ::env(HANDOFF_SPEF)]} {
  exit 0
}

# Parasitics on every net with a load. Outputs that drive nothing, such as
# the carry outputs of adders left open, have no wire and no entry.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr open
  } else {
    lappend missing $name
  }
}
puts "netlist: [file tail $::env(HANDOFF_SPEF)] read, [llength $missing] loaded drivers without parasitics, $open open outputs"
if {[llength $missing]} {
  puts "netlist: FAIL no parasitics for [lrange $missing 0 9]"
  exit 1
}

# The mode's constraints, whole and naming every port, with the worst
# slack that they give at this corner. A file cut at a line end reads
# without an error, so its sections and ports are counted from the text.
set channel [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach section {"Timing Constraints" "Environment" "Design Rules"} {
  if {[string first "# $section" $text] < 0} {
    puts "netlist: FAIL [file tail $::env(HANDOFF_SDC)] has no section $section, so it is cut short"
    exit 1
  }
}
set named {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load|set_false_path)\s} $line]} continue
  foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
    dict set named $port 1
  }
}
set unnamed {}
foreach port [get_ports *] {
  if {![dict exists $named [get_full_name $port]]} {
    lappend unnamed [get_full_name $port]
  }
}
if {[llength $unnamed]} {
  puts "netlist: FAIL [file tail $::env(HANDOFF_SDC)] constrains no delay of [llength $unnamed] ports: [lrange $unnamed 0 9]"
  exit 1
}
read_sdc $::env(HANDOFF_SDC)
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  puts "netlist: FAIL [file tail $::env(HANDOFF_SDC)] defines no clock"
  exit 1
}
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "netlist: [file tail $::env(HANDOFF_SDC)]: [llength $clocks] clocks, worst setup $setup ps and hold $hold ps at $::env(HANDOFF_CORNER)"
puts "netlist: [file tail $::env(HANDOFF_NETLIST)] read back with [file tail $::env(HANDOFF_SPEF)] and [file tail $::env(HANDOFF_SDC)]"
