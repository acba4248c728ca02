# the master of a cell that brings a measure nearest its aim, tried in place
proc best_master { inst masters measure aim } {
  set db [ord::get_db]
  set best [[$inst getMaster] getName]
  set best_error [expr {abs([{*}$measure] - $aim)}]
  set start $best
  foreach master $masters {
    $inst swapMaster [$db findMaster $master]
    set error [expr {abs([{*}$measure] - $aim)}]
    if { $error < $best_error - 0.005 } {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster [$db findMaster $best]
  return [expr {$best != $start}]
}

# lead of a group's register furthest from the aim
proc lead_deviation { loads macro_pin aim } {
  set macro_arrival [late_arrival $macro_pin]
  set deviation 0.0
  foreach load $loads {
    set deviation [expr {max($deviation, abs([late_arrival $load] - $macro_arrival - $aim))}]
  }
  return $deviation
}

# a macro port's clock cell and its lead cells together: each master of the port's cell in
# turn, with every lead cell then chosen again. Of the masters that keep the port's worst
# read register within 60 ps of the aim, or else within 15 ps of the nearest that any
# brings it, the one is kept whose latest read register is earliest, since slower port
# and lead cells alike would meet the aim and add to the skew. Groups are {lead_cell loads macro_pin}. Returns the
# port's worst deviation and the cells whose master changed.
proc choose_port { port_cell groups masters aim } {
  set db [ord::get_db]
  set cells [list $port_cell]
  foreach group $groups {
    lappend cells [lindex $group 0]
  }
  set start {}
  foreach cell $cells {
    $cell setDoNotTouch 0
    lappend start [[$cell getMaster] getName]
  }

  set tried {}
  set nearest 1e9
  foreach master $masters {
    $port_cell swapMaster [$db findMaster $master]
    set deviation 0.0
    set latest 0.0
    foreach group $groups {
      lassign $group lead loads macro_pin
      best_master $lead $masters [list lead_deviation $loads $macro_pin $aim] 0.0
      set deviation [expr {max($deviation, [lead_deviation $loads $macro_pin $aim])}]
      foreach load $loads {
        set latest [expr {max($latest, [late_arrival $load])}]
      }
    }
    lappend tried [list $master $deviation $latest]
    set nearest [expr {min($nearest, $deviation)}]
  }
  set best ""
  foreach entry $tried {
    lassign $entry master deviation latest
    if { $deviation <= max($nearest + 0.015, 0.06) && ($best == "" || $latest < $best_latest) } {
      set best $master
      set best_deviation $deviation
      set best_latest $latest
    }
  }
  $port_cell swapMaster [$db findMaster $best]
  foreach group $groups {
    lassign $group lead loads macro_pin
    best_master $lead $masters [list lead_deviation $loads $macro_pin $aim] 0.0
  }

  set changed {}
  foreach cell $cells master $start {
    if { [[$cell getMaster] getName] != $master } {
      lappend changed $cell
    }
    $cell setDoNotTouch 1
  }
  return [list $best_deviation $changed]
}
