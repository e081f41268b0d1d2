# Placed top picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw at 0.25 um a pixel, the coarsest at which the cells still show, and leave out the power grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "picture: $::env(IMAGE_FILE)"
