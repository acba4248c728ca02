source $::env(BRX_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORTS_DIR)/brx_placement.rpt w]

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if { $width <= 0 || $height <= 0 } {
    return 0.0
  }
  return [expr {$width * $height}]
}

# row area by region
set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  foreach entry $::brx_regions {
    lassign $entry name box
    if { ![dict exists $row_area $name] } {
      dict set row_area $name 0.0
    }
    dict set row_area $name [expr {[dict get $row_area $name] + [overlap $row_box $box]}]
  }
}

# standard cells and macros
set cell_area {}
set cells 0
set cells_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { ![$master isCore] || [string match sg13g2_fill* [$master getName]] ||
       [string match sg13g2_decap* [$master getName]] } {
    continue
  }
  incr cells
  set cells_area [expr {$cells_area + $area}]
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  foreach entry $::brx_regions {
    lassign $entry name box
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      if { ![dict exists $cell_area $name] } {
        dict set cell_area $name 0.0
      }
      dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cells_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cells_area + $macro_area) / $core_area}]]
foreach entry $::brx_regions {
  set name [lindex $entry 0]
  if { ![dict exists $cell_area $name] } {
    dict set cell_area $name 0.0
  }
  set density [expr {100.0 * [dict get $cell_area $name] / [dict get $row_area $name]}]
  puts $report [format "density_%s_pct %.1f" $name $density]
}

# timing at the slow corner with ideal clocks
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $report [format "wns_ns %.3f" $wns]
puts $report [format "tns_ns %.3f" $tns]

# the core clock alone, without the paths that cross into it
set paths [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_core] -path_delay max \
  -group_path_count 1]
puts $report [format "wns_clk_core_ns %.3f" [sta::time_sta_ui [[lindex $paths 0] slack]]]

# burst-buffer read paths against their budget
foreach macro $::brx_macros {
  lassign $macro key name
  if { ![string match u_bb* $key] } {
    continue
  }
  set paths [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $report "read_path_${key} none"
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "read_path_%s_slack_ns %.3f" $key [sta::time_sta_ui [$path slack]]]
  report_checks -from [get_cells $name] -path_delay max -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $::env(REPORTS_DIR)/read_path_${key}.rpt
}
close $report

set stream [open $::env(REPORTS_DIR)/brx_placement.rpt]
puts [read $stream]
close $stream
