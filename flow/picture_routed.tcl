foreach lef $::env(BRX_LEFS) {
  read_lef $lef
}
read_def $::env(BRX_DEF)

# cells and the clock wires only: the signal wires, the grid and the fill would hide the cells
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif { [$net getSigType] != "CLOCK" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
save_image -width $::env(BRX_IMAGE_WIDTH) $::env(BRX_IMAGE)
