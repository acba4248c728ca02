source $::env(BRX_FLOORPLAN_TCL)
set block [ord::get_db_block]

# macros at their planned places
foreach macro $::brx_macros {
  lassign $macro key name master x y orient
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 911 "macro $key ($name) is not in the netlist"
  }
  if { [[$inst getMaster] getName] != $master } {
    utl::error FLW 912 "$name is a [[$inst getMaster] getName], planned as $master"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# keep-outs: the rows are cut there too, but global placement only sees blockages
set dbu [$block getDbUnitsPerMicron]
lassign $::brx_core core_x0 core_y0 core_x1 core_y1
foreach macro $::brx_macros {
  set box [[$block findInst [lindex $macro 1]] getBBox]
  set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $::brx_halo)}]
  set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $::brx_halo)}]
  set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $::brx_halo)}]
  set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $::brx_halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# unit regions: each unit's cells stay in its band or the channel
set members {}
set stream [open $::env(BRX_MEMBERS)]
while { [gets $stream line] >= 0 } {
  lassign $line region name
  dict lappend members $region $name
}
close $stream
foreach entry $::brx_regions {
  lassign $entry name box units
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell [dict get $members $name] {
    set inst [$block findInst $cell]
    if { $inst != "NULL" } {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 913 "region $name holds $count cells"
}

# the placer fences every row, so cells that belong to no unit join the channel
set channel [$block findGroup channel]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] && [$inst getGroup] == "NULL" } {
    $channel addInst $inst
    incr count
  }
}
utl::info FLW 914 "$count cells of no unit join the channel"
