# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Leave out the supply grid, which would cover the cells and pins
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
puts "image: wrote $::env(LAYOUT_IMAGE)"
