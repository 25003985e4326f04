foreach lef $::env(PWB_LEFS) {
  read_lef $lef
}
read_def $::env(PWB_DEF)

# The supply straps cover the die at this scale, so they are left out, and
# the cells show as their placement density.
save_image -resolution 5.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PWB_IMAGE)
