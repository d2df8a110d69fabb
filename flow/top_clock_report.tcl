# Top clock groups and offsets report

source [file join [file dirname [info script]] top_clock_groups.tcl]

# Area of an instance in square microns
proc cell_area { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Count and area of the cells named like a pattern among a set of instances;
# cells that repair puts into a kept module carry its path ahead of the name
proc named_cells { insts pattern } {
  set count 0
  set area 0.0
  foreach inst $insts {
    if { [string match $pattern [lindex [split [$inst getName] /] end]] } {
      incr count
      set area [expr { $area + [cell_area $inst] }]
    }
  }
  return [list $count $area]
}

proc top_clock_report { file } {
  set block [ord::get_db_block]
  set output [open $file w]

  # Sort the core clock's pins into groups
  set early [early_clock_pins]
  set late [late_clock_pins]
  set memories [memory_clock_pins]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "port_link" } {
      lappend partitions [$inst findITerm core_clk]
    }
  }
  set special {}
  foreach iterm [concat $early $late] {
    dict set special [[$iterm getInst] getName] 1
  }
  set normal {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [dict exists $special [$inst getName]] } {
      continue
    }
    if { [lsearch -exact [get_property $pin clocks] [get_clocks core_clk]] < 0 } {
      continue
    }
    lappend normal $iterm
  }

  # Arrival of each group at the slow and the fast corner, from the core_clk pin
  puts $output "Core clock arrival from the core_clk pin, ps"
  puts $output [format "\n%-26s %6s %8s %8s %8s %8s %8s" group pins "SS min" "SS mean" "SS max" "FF mean" "FF max"]
  set means {}
  foreach { name iterms } [list "top registers" $normal "early registers" $early "late registers" $late \
                                "memory clock pins" $memories "partition core_clk pins" $partitions] {
    if { [llength $iterms] == 0 } {
      puts $output [format "%-26s %6d" $name 0]
      continue
    }
    set slow [lmap iterm $iterms { late_arrival $iterm }]
    set fast [lmap iterm $iterms { early_arrival $iterm }]
    dict set means $name [list [mean $slow] [mean $fast]]
    puts $output [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $iterms] \
      [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] \
      [mean $fast] [tcl::mathfunc::max {*}$fast]]
  }

  # Offsets against the top's registers
  if { [dict exists $means "top registers"] } {
    lassign [dict get $means "top registers"] normal_slow normal_fast
    foreach name { "early registers" "late registers" "memory clock pins" } {
      if { [dict exists $means $name] } {
        lassign [dict get $means $name] slow fast
        puts $output [format "%-26s offset %+.1f ps at SS, %+.1f ps at FF" $name \
          [expr { $slow - $normal_slow }] [expr { $fast - $normal_fast }]]
      }
    }
  }

  # Worst slack of the paths that the offsets serve
  set banks [pool_banks]
  set inputs [get_pins -of_objects $banks -filter "direction == input"]
  set outputs [get_pins -of_objects $banks -filter "direction == output"]
  puts $output "\nWorst slack of the bank paths, ps"
  foreach { name delay corner option pins } [list \
      "setup into the bank inputs, SS" max slow -to $inputs \
      "hold into the bank inputs, FF" min fast -to $inputs \
      "setup from the bank outputs, SS" max slow -from $outputs \
      "hold from the bank outputs, FF" min fast -from $outputs] {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner $option $pins] 0]
    if { $path ne "" } {
      puts $output [format "%-34s %8.1f  from %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  close $output

  # Latency and skew of each clock, the partitions' internal latency included
  sta::redirect_file_append_begin $file
  puts "\nClock latency with the partitions' internal latency"
  report_clock_latency -clock [get_clocks {core_clk apb_clk}] -include_internal_latency -digits 1
  puts "\nClock skew with the partitions' internal latency"
  report_clock_skew -clock [get_clocks {core_clk apb_clk}] -include_internal_latency -digits 1
  sta::redirect_file_end

  # Offset cells and hold buffers, and the hold buffers that each offset
  # group's paths carry
  set output [open $file a]
  set insts [$block getInsts]
  lassign [named_cells $insts offset_early*] early_count early_area
  lassign [named_cells $insts offset_late*] late_count late_area
  lassign [named_cells $insts hold_select*] pad_count pad_area
  lassign [named_cells $insts hold*] hold_count hold_area
  set cell_area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      set cell_area [expr { $cell_area + [cell_area $inst] }]
    }
  }
  set early_outputs {}
  foreach iterm $early {
    foreach pin [[$iterm getInst] getITerms] {
      if { [$pin isOutputSignal] } {
        lappend early_outputs [sta::db_to_sta_pin $pin]
      }
    }
  }
  set early_cells [lmap cell [get_fanout -from $early_outputs -only_cells] { sta::sta_to_db_inst $cell }]
  set late_inputs {}
  foreach iterm $late {
    foreach pin [[$iterm getInst] getITerms] {
      if { [$pin isInputSignal] && $pin ne $iterm } {
        lappend late_inputs [sta::db_to_sta_pin $pin]
      }
    }
  }
  set late_cells [lmap cell [get_fanin -to $late_inputs -only_cells] { sta::sta_to_db_inst $cell }]
  set early_cells [lsearch -all -inline -not $early_cells NULL]
  lassign [named_cells $early_cells hold*] early_hold early_hold_area
  set write_data_hold 0
  set write_data_area 0.0
  foreach inst $early_cells {
    if { ![string match hold* [lindex [split [$inst getName] /] end]] } {
      continue
    }
    foreach load [[[output_pin $inst] getNet] getITerms] {
      if { [[[$load getInst] getMaster] isBlock] && [string match wd_in* [[$load getMTerm] getName]] } {
        incr write_data_hold
        set write_data_area [expr { $write_data_area + [cell_area $inst] }]
        break
      }
    }
  }
  lassign [named_cells [lsearch -all -inline -not $late_cells NULL] hold*] late_hold late_hold_area
  puts $output "\nOffset cells and hold buffers"
  puts $output [format "%-44s %6s %10s" item count "area um2"]
  puts $output [format "%-44s %6d %10.2f" "early offset cells" $early_count $early_area]
  puts $output [format "%-44s %6d %10.2f" "late offset cells" $late_count $late_area]
  puts $output [format "%-44s %6d %10.2f" "hold pads on the select nets" $pad_count $pad_area]
  puts $output [format "%-44s %6d %10.2f" "hold buffers after the early registers" $early_hold $early_hold_area]
  puts $output [format "%-44s %6d %10.2f" "  of which at bank write-data pins" $write_data_hold $write_data_area]
  puts $output [format "%-44s %6d %10.2f" "hold buffers ahead of the late registers" $late_hold $late_hold_area]
  puts $output [format "%-44s %6d %10.2f" "hold buffers, all" $hold_count $hold_area]
  puts $output [format "%-44s %6s %10.2f" "standard cells" "" $cell_area]
  puts $output [format "Hold buffers are %.2f%% of the standard-cell area" [expr { 100 * $hold_area / $cell_area }]]
  close $output
  puts "top_clock_report: wrote $file"
}
