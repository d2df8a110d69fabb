# Routed netlist with supply pins

# Load the slow corner's libraries, so that cells without timing can be told
# apart: taps, fill and decaps have no Liberty and stay out of the netlist,
# as they do in the flow's own netlist without supplies.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Leave out the cells without timing
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] masters without timing left out"

write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "netlist: wrote $::env(HANDOFF_NETLIST)"
