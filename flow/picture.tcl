foreach lef $::env(BRX_LEFS) {
  read_lef $lef
}
read_def $::env(BRX_DEF)

# the grid is left out of the picture so that the cells show
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 640 $::env(BRX_IMAGE)
