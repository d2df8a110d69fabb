# Hold-buffer area of the standard cells

proc say { message } {
  puts "hold_buffers: $message"
}
proc fail { message } {
  say "FAIL $message"
  exit 1
}

# Read the design
set def $::env(MEASURE_DEF)
set level $::env(MEASURE_LEVEL)
set limits { port_link 8.0 link_top 10.0 }
if { ![dict exists $limits $level] } {
  fail "no limit for level $level"
}
foreach file [concat $::env(MEASURE_LEFS) [list $def]] {
  if { ![file isfile $file] } {
    fail "missing input $file"
  }
}
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
if { [catch { read_def $def } message] } {
  fail "could not read $def: $message"
}
set block [ord::get_db_block]
say "$level from $def"

# Count hold buffers by the repair's names, and delay cells by type
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_area 0.0
set delay_count 0
set tree_drivers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  # Repair inside a kept module puts the module's path ahead of the name
  if { [string match hold* [lindex [split [$inst getName] /] end]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  } elseif { [regexp {^HB[0-9]} $name] } {
    incr delay_count
    set delay_area [expr { $delay_area + $area }]
  }

  # Count clock tree drivers
  if { [regexp {^(BUF|INV|CKINV|CKBUF)} $name] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" } {
        foreach load [$net getITerms] {
          if { [[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|ASYNC_DFF)} [[[$load getInst] getMaster] getName]] } {
            incr tree_drivers
            break
          }
        }
      }
    }
  }
}
if { $cell_area <= 0 } {
  fail "no standard cells in $def"
}

# Sort the hold cells by the path that they pad
source [file join [file dirname [info script]] hold_classes.tcl]
foreach line [hold_classes $block $cell_area] {
  say $line
}

# Shares
set limit [dict get $limits $level]
set share [expr { 100.0 * ($hold_area + $delay_area) / $cell_area }]
say [format "%d hold* buffers of %.2f um2, %d other delay cells of %.2f um2, standard cells %.2f um2" \
  $hold_count $hold_area $delay_count $delay_area $cell_area]
puts [format "FIGURE %s_hold_buffer_pct %.2f" $level $share]
if { $share > $limit } {
  fail [format "hold buffers take %.2f%% of the standard-cell area, above the specification's %.0f%%" $share $limit]
}

# A release may aim below the limit
if { [info exists ::env(MEASURE_HOLD_TARGET)] && $::env(MEASURE_HOLD_TARGET) ne "" } {
  set target $::env(MEASURE_HOLD_TARGET)
  if { $share > $target } {
    fail [format "hold buffers take %.2f%% of the standard-cell area, above the release's target of %.2f%%" $share $target]
  }
  say [format "hold buffers within the release's target of %.2f%%" $target]
}

# Before the clock tree no hold repair has run, so a zero is no measurement
if { $tree_drivers == 0 && $hold_count == 0 } {
  fail "no clock tree in $def, so hold repair has not run and the target is not checked yet"
}
say [format "PASS hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $share $limit]
