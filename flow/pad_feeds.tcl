set block [ord::get_db_block]
set tech [ord::get_db_tech]

# on the north and south sides the grid generator joins no core pad to the ring, since a stub on
# either top metal would cross the other net's rail. The VDD rail's TopMetal2 plate and the VSS
# straps over each pad are carried on by hand, as the VSS rail lies nearer the core.

proc pin_boxes { inst pin layer_name } {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] == "NULL" || [[$box getTechLayer] getName] != $layer_name } {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc net_boxes { net layer_name } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer_name } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# TopMetal2 wider than 30 um needs slits, so a feed as wide as the plate is drawn as three
# strips with 5 um gaps between them, their edges on the 10 nm grid
proc feed_strips { x0 x1 } {
  set gap 5000
  set width [expr {(($x1 - $x0) - 2 * $gap) / 30 * 10}]
  set strips {}
  for { set index 0 } { $index < 3 } { incr index } {
    set left [expr {$x0 + $index * ($width + $gap)}]
    lappend strips [list $left [expr {$index == 2 ? $x1 : $left + $width}]]
  }
  return $strips
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
lassign [list [[$block getCoreArea] yMin] [[$block getCoreArea] yMax]] core_y0 core_y1
set feeds 0

foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPadV* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] > $core_y0 && [$box yMin] < $core_y1 } {
    continue
  }
  set south [expr {[$box yMax] <= $core_y0}]

  # VDD: the rail's TopMetal2 plate up to the outer ring
  foreach plate [pin_boxes $inst vdd TopMetal2] {
    lassign $plate x0 y0 x1 y1
    foreach ring [net_boxes $vdd TopMetal2] {
      lassign $ring rx0 ry0 rx1 ry1
      if { $rx0 > $x0 || $rx1 < $x1 || ($rx1 - $rx0) < ($ry1 - $ry0) } {
        continue
      }
      if { $south && $ry0 > $y1 && $ry0 - $y1 < 60000 } {
        foreach strip [feed_strips $x0 $x1] {
          odb::dbSBox_create $vdd_wire $topmetal2 [lindex $strip 0] $y0 [lindex $strip 1] $ry1 STRIPE
        }
        incr feeds
      } elseif { !$south && $ry1 < $y0 && $y0 - $ry1 < 60000 } {
        foreach strip [feed_strips $x0 $x1] {
          odb::dbSBox_create $vdd_wire $topmetal2 [lindex $strip 0] $ry0 [lindex $strip 1] $y1 STRIPE
        }
        incr feeds
      }
    }
  }

  # VSS: the straps over the pad on to the rail
  foreach rail [pin_boxes $inst vss TopMetal1] {
    lassign $rail x0 y0 x1 y1
    foreach strap [net_boxes $vss TopMetal1] {
      lassign $strap sx0 sy0 sx1 sy1
      if { $sx0 < $x0 || $sx1 > $x1 || ($sy1 - $sy0) < ($sx1 - $sx0) } {
        continue
      }
      if { $south && $sy0 > $y1 && $sy0 - $y1 < 80000 } {
        odb::dbSBox_create $vss_wire $topmetal1 $sx0 $y0 $sx1 $sy0 STRIPE
        incr feeds
      } elseif { !$south && $sy1 < $y0 && $y0 - $sy1 < 80000 } {
        odb::dbSBox_create $vss_wire $topmetal1 $sx0 $sy1 $sx1 $y1 STRIPE
        incr feeds
      }
    }
  }
}
utl::info FLW 981 "$feeds supply feeds from the north and south core pads to the ring"
