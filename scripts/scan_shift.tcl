# Netlist of a placed layout

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_PLACED_NETLIST)
puts "scan_shift: wrote $::env(CHECK_PLACED_NETLIST)"
