# Setup timing by clock on the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set output [open $::env(TIMING_REPORT) w]
puts $output "Setup at the slow corner on placement parasitics"
puts $output [format "%-16s %10s %10s %8s" clock "WNS (ps)" "TNS (ps)" failing]

# Worst and total slack of each clock's path group
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
    -slack_max 0 -corner slow]
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  if { ![llength $worst] } {
    puts $output [format "%-16s %10s" $clock "no paths"]
    continue
  }
  set tns 0.0
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  puts $output [format "%-16s %10.1f %10.1f %8d" $clock [get_property [lindex $worst 0] slack] $tns [llength $paths]]
}

# List the failing paths of each clock with their ends and cell count
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 20 -slack_max 0 \
    -unique_paths_to_endpoint -corner slow]
  if { ![llength $paths] } {
    continue
  }
  puts $output "\nFailing paths of $clock"
  foreach path $paths {
    set cells [expr { [llength [get_property $path points]] / 2 }]
    puts $output [format "  %8.1f  %s -> %s  (%d stages)" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells]
  }
}
close $output

# Count cells by threshold voltage, leaving out taps and fill
set output [open $::env(TIMING_REPORT) a]
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
    continue
  }
  dict incr counts $vt
  incr total
}
puts $output "\nThreshold voltage mix of $total cells"
foreach vt { R L SL } {
  puts $output [format "  %-4s %6d  %5.1f%%" ${vt}VT [dict get $counts $vt] [expr { 100.0 * [dict get $counts $vt] / max($total, 1) }]]
}
close $output

# Give the worst path of each failing clock in full
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if { [llength [find_timing_paths -path_group $clock -slack_max 0 -group_path_count 1 -corner slow]] } {
    report_checks -path_group $clock -corner slow -fields { fanout cap slew } -digits 1 >> $::env(TIMING_REPORT)
  }
}
puts "timing: wrote $::env(TIMING_REPORT)"
