source $::env(BRX_FLOORPLAN_TCL)
set block [ord::get_db_block]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::brx_io_length
make_fake_io_site -name IOLibCSite -width $::brx_io_length -height $::brx_io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $::brx_io_offset

# pads in their planned order
foreach pad $::brx_pads {
  lassign $pad side name location
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 901 "pad $name is not in the netlist"
  }
  if { ![string match "PAD*" [[$inst getMaster] getType]] } {
    utl::error FLW 902 "$name is a [[$inst getMaster] getName], not a pad"
  }
  place_pad -row IO_[string toupper $side] -location $location $name
}

# corners, fill and bond pads
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows
