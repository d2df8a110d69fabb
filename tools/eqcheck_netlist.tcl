# Placed netlist for the equivalence job

foreach lef $::env(EQUIVALENCE_LEFS) {
    read_lef $lef
}
read_def $::env(EQUIVALENCE_DEF)

# Write the logic alone, without taps and fill
set netlist $::env(EQUIVALENCE_NETLIST)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

# Turn the scan outputs into inner wires, since the RTL ties them low
set file [open $netlist]
set text [read $file]
close $file
foreach port $::env(EQUIVALENCE_DROP_PORTS) {
    regsub -all "\n\\s+$port,\n" $text "\n" text
    regsub -all ",\n\\s+$port\\);" $text ");" text
    regsub -all "\n\\s*output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port;" $text "\n wire\\1 $port;" text
}
set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "equivalence: wrote $netlist"
