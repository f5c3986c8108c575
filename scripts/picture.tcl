foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supplies hidden, so that cells and macros show
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE_FILE)
