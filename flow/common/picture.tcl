# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the power grid, which hides the cells
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "picture: $::env(IMAGE_FILE)"
