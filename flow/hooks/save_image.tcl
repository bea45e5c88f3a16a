foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 1.0 $::env(IMAGE)
