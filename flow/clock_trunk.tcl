source $::env(BRX_FLOORPLAN_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::brx_core core_x0 core_y0 core_x1 core_y1
set trunk_master [$db findMaster sg13g2_buf_16]

proc region_of { y } {
  foreach entry $::brx_regions {
    lassign $entry name box
    lassign $box x0 y0 x1 y1
    if { $y >= $y0 && $y < $y1 } {
      return $name
    }
  }
  return ""
}

# a trunk cell in the row under a strap crossing, fixed so that nothing moves it
proc place_trunk_cell { name master input x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set row_found 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] &&
         $x * $dbu >= [$box xMin] && ($x * $dbu + [$master getWidth]) <= [$box xMax] } {
      set site [[$row getSite] getWidth]
      set column [expr {([$box xMin] + round(($x * $dbu - [$box xMin]) / double($site)) * $site)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $column [$box yMin]
      set row_found 1
      break
    }
  }
  if { !$row_found } {
    utl::error FLW 941 "no row under the trunk cell $name at $x $y"
  }
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  # the net takes its own name, since a netlist cannot hold a net and a cell of one name
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $output
  return $output
}

# core clock net at its pad
set pad [$block findInst u_pad_clk_core]
if { $pad == "NULL" } {
  utl::error FLW 942 "no pad u_pad_clk_core"
}
set pad_net [[$pad findITerm p2c] getNet]

# trunk column: the TopMetal1 strap nearest the core's west edge, inside the core
set column ""
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || [$box isVia] } {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if { [$layer getName] == "TopMetal1" && [$box dy] > [$box dx] && $x > $core_x0 } {
        if { $column == "" || $x < $column } {
          set column $x
        }
      }
      if { [$layer getName] == "TopMetal2" && [$box dx] > [$box dy] && $y > $core_y0 && $y < $core_y1 } {
        lappend straps [list $y [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
if { $column == "" } {
  utl::error FLW 943 "no TopMetal1 strap inside the core"
}

# rows that the trunk column crosses, and the horizontal straps above them
set column_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $column * $dbu && [$box xMax] >= ($column + 10.0) * $dbu } {
    lappend column_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set crossings {}
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap y x0 x1
  if { $x0 > $column || $x1 < $column } {
    continue
  }
  foreach row $column_rows {
    if { $y >= [lindex $row 0] && $y < [lindex $row 1] } {
      dict lappend crossings [region_of $y] $y
      break
    }
  }
}
foreach region {south channel} {
  if { ![dict exists $crossings $region] } {
    utl::error FLW 944 "no strap crossing over the rows of the $region region at x $column"
  }
}

# trunk: from the pad's corner along the west edge to the channel's west end, with the
# second cell in the south band's top row under the column, below the strip's keep-out
set south_crossings [dict get $crossings south]
set channel_crossings [dict get $crossings channel]
set south_top ""
foreach row $column_rows {
  lassign $row row_y0 row_y1
  if { [region_of $row_y0] == "south" && ($south_top == "" || $row_y0 > $south_top) } {
    set south_top $row_y0
  }
}
set net [place_trunk_cell clk_core_trunk_0 $trunk_master $pad_net $column [lindex $south_crossings 0]]
set net [place_trunk_cell clk_core_trunk_1 $trunk_master $net $column [expr {$south_top + 1.0}]]
set junction [place_trunk_cell clk_core_trunk_2 $trunk_master $net $column [lindex $channel_crossings 0]]

# taps beside the junction, one for each region
set tap_x $column
set tap_y [expr {[lindex $channel_crossings 0] + 3.78}]
set taps {}
foreach region {south channel north} {
  set tap_x [expr {$tap_x + [$trunk_master getWidth] / double($dbu) + 1.0}]
  dict set taps $region [place_trunk_cell clk_core_tap_$region $trunk_master $junction $tap_x $tap_y]
}

# sinks of the core clock to the tap of their region
set moved {}
foreach iterm [$pad_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || [string match clk_core_trunk_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if { $region == "" } {
    utl::error FLW 945 "clock sink [$inst getName] lies in no region"
  }
  lappend moved [list $iterm $region]
}
foreach entry $moved {
  lassign $entry iterm region
  $iterm disconnect
  $iterm connect [dict get $taps $region]
  dict incr sink_count $region
}
foreach region [dict keys $sink_count] {
  utl::info FLW 946 "clock tap $region: [dict get $sink_count $region] sinks"
}

# trees behind the clock gates first, and those of the sample and ring clocks, so that
# the tap trees built next see the gates' insertion delays and balance them
proc gated_nets { net } {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [$iterm isOutputSignal] } {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if { $output != "NULL" } {
      lappend nets [$output getName] {*}[gated_nets $output]
    }
  }
  return $nets
}
set gated {}
set tap_nets {}
foreach region {south channel north} {
  set net [dict get $taps $region]
  lappend tap_nets [$net getName]
  lappend gated {*}[gated_nets $net]
}
set pad_nets {}
foreach pad_name {u_pad_clk_smp u_pad_clk_cfg} {
  set net [[[$block findInst $pad_name] findITerm p2c] getNet]
  lappend pad_nets $net
  lappend gated [$net getName] {*}[gated_nets $net]
}
# supplies of the trunk cells
global_connect

utl::info FLW 947 "clock trees on [llength $gated] gated and other clock nets, then on [llength $tap_nets] taps"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated

# the sample and ring clocks' trees, built beside their gated trees, leave the gated sinks
# late (0.6 ns in the sample FIFO): they are taken out and built again on the finished
# gated trees
proc tree_buffers { net } {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend buffers $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $buffers
}
set pad_net_names {}
foreach net $pad_nets {
  set buffers [tree_buffers $net]
  set sinks {}
  foreach buffer $buffers {
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if { ![$iterm isOutputSignal] && [lsearch -exact $buffers [$iterm getInst]] < 0 } {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  utl::info FLW 948 "[$net getName]: [llength $buffers] tree buffers taken out, [llength $sinks] sinks"
  lappend pad_net_names [$net getName]
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $pad_net_names
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tap_nets]]

# the trunk keeps its cells and wires through every repair
foreach inst [$block getInsts] {
  if { [string match clk_core_trunk_* [$inst getName]] || [string match clk_core_tap_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach name {clk_core_trunk_0 clk_core_trunk_1 clk_core_trunk_2} {
  [$block findNet ${name}_out] setDoNotTouch 1
}
$pad_net setDoNotTouch 1
