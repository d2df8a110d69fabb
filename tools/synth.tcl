# Synthesis of one level

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports [file dirname [setting SYNTH_NETLIST]]
set_thread_count [setting SYNTH_THREADS 2]

# Read the slow corner, flops' threshold first and macros last
puts "synth: reading [llength [setting SYNTH_LIBS]] Liberty files"
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef [setting SYNTH_TECH_LEF] {*}[setting SYNTH_CELL_LEFS]

# Keep tie cells apart so that the placer can spread them
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the sources; partitions below the top stay black boxes
set options {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
# Keep the modules whose nets the layout works on by name
foreach module [setting SYNTH_KEEP] {
  set_keep_hierarchy $module
}
read_rtl -top $top {*}$options {*}[setting SYNTH_RTL]

# Keep registers as written so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names -keep_macros

# Let the constraints source the sign-off helper beside them
read_sdc -read_dir [setting SYNTH_SDC_DIR [file dirname [setting SYNTH_SDC]]] [setting SYNTH_SDC]

# Keep the clock gates that the wrapper instantiates as u_icg, also where an enable is constant
set gates [get_cells -quiet -hierarchical *u_icg]
if { [llength $gates] } {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

synthesize -effort [setting SYNTH_EFFORT medium]

# Report and write
report_results
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
report_wns -max > $reports/wns.txt
write_netlist [setting SYNTH_NETLIST]
puts "synth: wrote [setting SYNTH_NETLIST]"
