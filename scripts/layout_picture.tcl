# usage: openroad -no_init -exit scripts/layout_picture.tcl
# with PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and PICTURE_RESOLUTION (um per pixel)

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
if { ![file exists $::env(PICTURE_PNG)] } {
  puts "no picture written to $::env(PICTURE_PNG)"
  exit 1
}
