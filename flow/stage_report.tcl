# Timing, clock trees and area of a layout stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Take extracted wires where the stage has them, else the estimate of its routes or placement
set spef $::env(RESULTS_DIR)/[regsub {^6_1_fill$|^6_final$} $stage 6_final].spef
if { [string match 6_* $stage] && [file exists $spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set wires "extracted"
} elseif { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

set output [open $::env(STAGE_REPORT) w]
puts $output "Stage $stage, wires from $wires"

# Worst and total slack of each corner
puts $output [format "\n%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::env(CORNERS) {
  set late [find_timing_paths -sort_by_slack -group_path_count 100000 -slack_max 0 -corner $corner]
  set early [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -slack_max 0 -corner $corner]
  set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -sort_by_slack -corner $corner] \
    { get_property $path slack }]]
  set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -sort_by_slack -corner $corner] \
    { get_property $path slack }]]
  set late_total 0.0
  foreach path $late {
    set late_total [expr { $late_total + [get_property $path slack] }]
  }
  set early_total 0.0
  foreach path $early {
    set early_total [expr { $early_total + [get_property $path slack] }]
  }
  puts $output [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner $setup $late_total $hold $early_total]
}

# Worst setup slack of each clock at the slow corner
puts $output [format "\n%-16s %10s" clock "setup WNS"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  if { [llength $worst] } {
    puts $output [format "%-16s %10.1f" $clock [get_property [lindex $worst 0] slack]]
  }
}

# Insertion and skew of each clock at the slow corner, from its partition pin
close $output
report_clock_latency -corner slow -digits 1 >> $::env(STAGE_REPORT)
report_clock_skew -corner slow -digits 1 >> $::env(STAGE_REPORT)
set output [open $::env(STAGE_REPORT) a]

# Count hold buffers and the standard-cell area they take
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
puts $output [format "Cells %d, standard-cell area %.1f um2, %.1f%% of the core" \
  $cells $cell_area [expr { 100 * $cell_area / $core_area }]]
puts $output [format "Hold buffers %d, %.1f um2, %.2f%% of the standard-cell area" \
  $hold_count $hold_area [expr { 100 * $hold_area / $cell_area }]]

# Sort the hold cells by the path that they pad
source [file join [file dirname [info script]] .. scripts hold_classes.tcl]
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set standard_area [expr { $standard_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
puts $output [join [hold_classes $block $standard_area] \n]
close $output
puts "report: wrote $::env(STAGE_REPORT)"
