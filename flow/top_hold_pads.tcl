# Hold pads on the routed top

# The repair on extracted wires can leave a few ends short of hold, every
# padding round undone (RSZ-0064), and then stops at its buffer cap. Pad
# each end that misses the margin with one delay cell at its pin, sized to
# the miss, then place and route the new cells.
proc pad_hold_misses { margin { constraints "" } } {
  set block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/hold_pads.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef

  # Constraints given here count their port delays from the extracted clock arrivals
  if { $constraints ne "" } {
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
  }

  # Ends short of the margin, and the smallest pad that covers each, at FF
  set pads {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set need [expr { $margin - [get_property $path slack] }]
    set cell $::env(TOP_PAD_CELL_LARGE)
    if { $need <= $::env(TOP_PAD_SMALL_DELAY) } {
      set cell $::env(TOP_PAD_CELL_SMALL)
    }
    if { [get_property $pin direction] ne "input" } {
      error "hold_pads: [get_full_name $pin] misses hold by [format %.1f $need] ps and is no cell input"
    }
    dict set pads [get_full_name $pin] $cell
  }
  if { [dict size $pads] == 0 } {
    puts "hold_pads: no end short of the $margin ps margin"
    return
  }

  # Insert the pads, legalize them alone, and route their nets
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set touched {}
  dict for { name cell } $pads {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lappend touched [get_full_name $net]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell $cell -buffer_name hold_pad -net_name hold_pad
    puts "hold_pads: $cell before $name"
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/hold_pads_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  puts "hold_pads: [dict size $pads] ends padded"
}
