# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Leave out the supply grid, which would cover the cells and pins, and the
# signal and clock wires too for a picture of the blocks alone
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if { [info exists ::env(LAYOUT_BLOCKS)] && $::env(LAYOUT_BLOCKS) } {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width 600 {*}$options $::env(LAYOUT_IMAGE)
puts "image: wrote $::env(LAYOUT_IMAGE)"
