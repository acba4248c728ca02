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

# flop data pins that a net reaches, through buffers and the inverter pairs of the timing repair
proc data_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend loads {*}[data_loads [[$inst findITerm X] getNet]]
    } elseif { [string match sg13g2_inv_* [[$inst getMaster] getName]] } {
      lappend loads {*}[data_loads [[$inst findITerm Y] getNet]]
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

# scan lockup latches: a latch opens on the falling edge of its domain's clock, which the input
# pad passes about 0.6 ns later than the rising edge at the slow corner, so a latch on a leaf of
# its tree opens after every register of the domain by that much. Each latch is clocked from
# the level of its tree whose falling edge lands nearest the mean rising edge of the domain's
# other sinks, and is placed beside the buffer that the chosen net feeds on the way down.
proc edge_arrival { iterm edge } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  return [sta::time_sta_ui [$path arrival]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set latches {}
foreach inst [$block getInsts] {
  set gate [$inst findITerm GATE_N]
  if { $gate != "NULL" && [$gate getNet] != "NULL" } {
    lappend latches $inst
  }
}
foreach latch $latches {
  set gate [$latch findITerm GATE_N]

  # the tree above the latch, net by net, with the buffer that each net feeds on the way down
  set levels {}
  set net [$gate getNet]
  set below $latch
  set pad ""
  while { $pad == "" } {
    set driver [net_driver $net]
    if { $driver == "" } {
      utl::error FLW 953 "clock net [$net getName] of [$latch getName] has no driver"
    }
    lappend levels [list $net $below]
    if { [string match sg13g2_IOPad* [[$driver getMaster] getName]] } {
      set pad $driver
    } elseif { [regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
      set below $driver
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 954 "clock of [$latch getName] passes [$driver getName], which is no buffer"
    }
  }
  set clock [sta::find_clock [string range [$pad getName] 6 end]]
  if { $clock == "NULL" } {
    utl::error FLW 955 "no clock for the pad [$pad getName] of [$latch getName]"
  }
  set fall_time [sta::time_sta_ui [$clock time fall]]

  set rises {}
  foreach iterm [clock_sinks [[$pad findITerm p2c] getNet]] {
    if { [$iterm getInst] != $latch && [[$iterm getMTerm] getName] != "GATE_N" } {
      lappend rises [edge_arrival $iterm rise]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$rises] / [llength $rises]}]

  set best ""
  set best_error 1e9
  set start_location [$latch getLocation]
  foreach level $levels {
    lassign $level net below
    set loads [expr {[llength [$net getITerms]] - 1}]
    if { $net != [$gate getNet] && $loads >= 8 } {
      continue
    }
    $gate disconnect
    $gate connect $net
    if { $below == $latch } {
      $latch setLocation {*}$start_location
    } else {
      $latch setLocation {*}[$below getLocation]
    }
    estimate_parasitics -placement
    set error [expr {abs([edge_arrival $gate fall] - $fall_time - $target)}]
    if { $error < $best_error } {
      set best $level
      set best_error $error
    }
  }
  lassign $best net below
  set first_net [lindex $levels 0 0]
  $gate disconnect
  $gate connect $net
  if { $below == $latch } {
    $latch setLocation {*}$start_location
  } else {
    $latch setLocation {*}[$below getLocation]
  }

  # tree buffers that fed the latch alone
  set spare $first_net
  while { $spare != $net && [llength [$spare getITerms]] == 1 } {
    set driver [net_driver $spare]
    if { ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
      break
    }
    set spare [[$driver findITerm A] getNet]
    remove_clock_cell $driver
  }
  estimate_parasitics -placement
  utl::info FLW 956 [format "lockup latch %s on %s: falling edge %.3f ns, mean rising edge of %d sinks %.3f ns" \
    [$latch getName] [$net getName] [expr {[edge_arrival $gate fall] - $fall_time}] [llength $rises] $target]
}

# macro clock lead: the read registers of each macro port get clock cells of their own,
# and so does the port's clock pin, chosen together so that the registers are clocked
# 0.2 to 0.4 ns after the macro, since the read path has only 0.6 ns with ideal clocks.
# The port's cell sets the lead of all its registers and the lead cells that of each
# group on one leaf. Every group and port gets a cell, even where its leaf alone is near
# 0.3 ns here, because the routed wires move the lead by up to 0.2 ns and only these
# cells' masters are chosen again after routing.
source [file join [file dirname [info script]] lead_choice.tcl]
set lead_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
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
    set macro_pin [$inst findITerm ${port}_CLK]
    set port_cell [add_clock_cell sg13g2_buf_4 [list $macro_pin] \
      clk_port_[string map {. _ [ _ ] _} [$inst getName]]_${port}]
    $port_cell setLocation {*}[[net_driver [[$port_cell findITerm A] getNet]] getLocation]
    detailed_placement
    estimate_parasitics -placement
    set macro_arrival [late_arrival $macro_pin]
    set groups {}
    foreach iterm [dict get $readers $port] {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set count 0
    set lead_groups {}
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
      set cell [add_clock_cell $best $loads $name]
      $cell setDoNotTouch 1
      lappend lead_groups [list $cell $loads $macro_pin]
      incr count
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [choose_port $port_cell $lead_groups [concat {sg13g2_buf_8} $lead_cells] 0.3] deviation
    utl::info FLW 952 [format "macro %s port %s: %d read registers on %d lead cells, port cell %s, lead %.3f ns, worst %.3f ns from 0.3" \
      [$inst getName] $port [llength [dict get $readers $port]] $count [[$port_cell getMaster] getName] \
      [expr {[mean_arrival [dict get $readers $port]] - [late_arrival $macro_pin]}] $deviation]
  }
}

# supplies of the delay, port and lead cells
global_connect

if { [info exists ::env(BRX_CTS_PROBE)] } {
  return
}

# timing repair on the propagated clocks, then the new cells onto rows
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
