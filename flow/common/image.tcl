# picture of a placed level: cells, memories and pins, without the grid

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/* false} \
  -display_option {Shape\ Types/Routing/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
