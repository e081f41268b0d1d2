# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the power grid, which hides the cells
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "picture: $::env(IMAGE_FILE)"
