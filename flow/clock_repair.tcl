set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# the constraints again, now that the clocks are propagated
source $::env(BRX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# the read register furthest from a lead of 0.3 ns
proc lead_error { iterms macro_arrival } {
  set error 0.0
  foreach iterm $iterms {
    set error [expr {max($error, abs([late_arrival $iterm] - $macro_arrival - 0.3))}]
  }
  return $error
}

# registers and macro clock pins below a clock net, through the tree's buffers and the clock gates
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set output [$inst findITerm X]
      if { $output == "NULL" } {
        set output [$inst findITerm Y]
      }
      lappend sinks {*}[clock_sinks [$output getNet]]
    } elseif { [string match sg13g2_*lgcp* $master] } {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# flop data pins that a net reaches, through buffers
proc data_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend loads {*}[data_loads [[$inst findITerm X] getNet]]
    } elseif { [[$iterm getMTerm] getName] == "D" } {
      lappend loads $iterm
    }
  }
  return $loads
}

# a clock cell between a net and some of its loads, or taken out again
proc add_clock_cell { master_name loads name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set input [[lindex $loads 0] getNet]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc remove_clock_cell { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# tap delays: every tap's tree ends as late as the latest one, within a tolerance of 40 ps
set taps {}
foreach region {south channel north} {
  set tap [$block findInst clk_core_tap_$region]
  dict set taps $region [list $tap [clock_sinks [[$tap findITerm X] getNet]]]
}
set latest 0.0
foreach region [dict keys $taps] {
  set mean [mean_arrival [lindex [dict get $taps $region] 1]]
  dict set tap_arrival $region $mean
  set latest [expr {max($latest, $mean)}]
}
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
foreach region [dict keys $taps] {
  lassign [dict get $taps $region] tap sinks
  set junction [[$tap findITerm A] getNet]
  $tap setDoNotTouch 0
  $junction setDoNotTouch 0
  set count 0
  foreach master $delay_cells {
    while { $latest - [dict get $tap_arrival $region] > 0.04 } {
      set cell [add_clock_cell $master [list [$tap findITerm A]] clk_core_delay_${region}_$count]
      estimate_parasitics -placement
      set mean [mean_arrival $sinks]
      if { $mean - $latest > 0.04 } {
        remove_clock_cell $cell
        estimate_parasitics -placement
        break
      }
      dict set tap_arrival $region $mean
      $cell setDoNotTouch 1
      incr count
    }
  }
  $tap setDoNotTouch 1
  $junction setDoNotTouch 1
  utl::info FLW 951 [format "clock tap %s: %d delay cells, mean arrival %.3f ns against %.3f" \
    $region $count [dict get $tap_arrival $region] $latest]
}

# macro clock lead: the read registers of each macro port get a clock cell of their own,
# chosen so that they are clocked 0.2 to 0.4 ns after the macro, since the read path
# has only 0.6 ns with ideal clocks. Every group gets one, even where its leaf alone is
# near 0.3 ns here, because the routed wires move the lead by up to 0.2 ns and only
# the lead cells are chosen again after routing.
set lead_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set readers {}
  foreach iterm [$inst getITerms] {
    if { ![regexp {^([A-Z])_DOUT} [[$iterm getMTerm] getName] -> port] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [data_loads [$iterm getNet]] {
      dict lappend readers $port [[$load getInst] findITerm CLK]
    }
  }
  foreach port [dict keys $readers] {
    set macro_arrival [late_arrival [$inst findITerm ${port}_CLK]]
    set groups {}
    foreach iterm [dict get $readers $port] {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set count 0
    foreach net_name [dict keys $groups] {
      set loads [dict get $groups $net_name]
      set best ""
      set best_error 1e9
      foreach master $lead_cells {
        set cell [add_clock_cell $master $loads lead_probe]
        detailed_placement
        estimate_parasitics -placement
        set error [lead_error $loads $macro_arrival]
        remove_clock_cell $cell
        if { $error < $best_error } {
          set best $master
          set best_error $error
        }
      }
      if { $best == "" } {
        continue
      }
      set name clk_lead_[string map {. _ [ _ ] _} [$inst getName]]_${port}_$count
      [add_clock_cell $best $loads $name] setDoNotTouch 1
      incr count
    }
    estimate_parasitics -placement
    utl::info FLW 952 [format "macro %s port %s: %d read registers on %d lead cells, lead %.3f ns" \
      [$inst getName] $port [llength [dict get $readers $port]] $count \
      [expr {[mean_arrival [dict get $readers $port]] - $macro_arrival}]]
  }
}

# supplies of the delay and lead cells
global_connect

if { [info exists ::env(BRX_CTS_PROBE)] } {
  return
}

# timing repair on the propagated clocks, then the new cells onto rows
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
