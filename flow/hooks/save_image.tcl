foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# A picture for a document has a fixed width, and the full one shows a micron a pixel. The chip grid on
# TopMetal2 would hide the rest.
if {[info exists ::env(WIDTH)]} {
  set size [list -width $::env(WIDTH)]
} else {
  set size [list -resolution 1.0]
}
if {[info exists ::env(AREA)]} {
  lappend size -area $::env(AREA)
}
save_image {*}$size -display_option {Layers/TopMetal2 false} $::env(IMAGE)
