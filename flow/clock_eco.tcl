set block [ord::get_db_block]
set db [ord::get_db]

# the tap delays and lead cells were chosen on estimated wires. They are chosen again on the
# extracted routes by trying each cell in place, and only the nets of changed cells are routed anew.
set_propagated_clock [all_clocks]
proc extract_routes {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/5_2_route_clock.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_clock.spef
}
extract_routes
global_route -start_incremental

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

source [file join [file dirname [info script]] lead_choice.tcl]

# read registers below a lead cell, and the clock pin of the macro port that they read
proc lead_group { inst port } {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  set net [[[[lindex $loads 0] getInst] findITerm D] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    } elseif { [[$driver getMaster] isBlock] } {
      return [list $loads [$driver findITerm ${port}_CLK]]
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::warn FLW 974 "no macro found behind the loads of [$inst getName]"
  return {}
}

proc lead_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^clk_lead_.*_([A-Z])_\d+$} [$inst getName] -> port] } {
      lappend cells $inst $port
    }
  }
  return $cells
}

# buf_8 serves a group whose leaf comes late: one read group of u_fs0 port A still led by
# 0.42 ns on a buf_4 after routing, and by 0.37 ns on a buf_8
set lead_masters {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set changed {}
set delay_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# tap delays against the latest tap that has none
set taps {}
set latest 0.0
foreach region {south channel north} {
  set tap [$block findInst clk_core_tap_$region]
  set sinks [clock_sinks [[$tap findITerm X] getNet]]
  dict set taps $region $sinks
  if { ![string match clk_core_delay_* [[[[[$tap findITerm A] getNet] getFirstOutput] getInst] getName]] } {
    set latest [expr {max($latest, [mean_arrival $sinks])}]
  }
}
foreach region [dict keys $taps] {
  foreach inst [$block getInsts] {
    if { ![string match clk_core_delay_${region}_* [$inst getName]] } {
      continue
    }
    $inst setDoNotTouch 0
    if { [best_master $inst $delay_masters [list mean_arrival [dict get $taps $region]] $latest] } {
      lappend changed $inst
    }
    $inst setDoNotTouch 1
  }
  utl::info FLW 971 [format "clock tap %s: mean arrival %.3f ns against %.3f" $region \
    [mean_arrival [dict get $taps $region]] $latest]
}

# port and lead cells against their macro's clock pin, port by port, with the worst register
# of each port aimed 10 ps under the middle of the window, since the metal fill added after
# routing delays the read registers by up to that much
set ports {}
foreach { inst port } [lead_cells] {
  set group [lead_group $inst $port]
  if { $group == "" } {
    continue
  }
  lassign $group loads macro_pin
  dict lappend ports [[$macro_pin getNet] getName] [list $inst $loads $macro_pin]
}
foreach net_name [dict keys $ports] {
  set port_cell [[[$block findNet $net_name] getFirstOutput] getInst]
  if { ![string match clk_port_* [$port_cell getName]] } {
    utl::error FLW 975 "the clock pin on $net_name has no port cell"
  }
  lassign [choose_port $port_cell [dict get $ports $net_name] $lead_masters 0.29] deviation port_changed
  lappend changed {*}$port_changed
  utl::info FLW 976 [format "%s %s: worst read register %.3f ns from 0.29 ns" \
    [$port_cell getName] [[$port_cell getMaster] getName] $deviation]
}
utl::info FLW 972 "[llength $changed] clock cells changed on the routed design"

# new masters onto legal sites, then the nets of every cell that moved or changed
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  if { [$inst getLocation] != [dict get $places [$inst getName]] || $inst in $changed } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
utl::info FLW 973 "[dict size $touched] nets routed again"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if { [dict size $touched] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock.rpt -verbose 1
}

# setup repair on the extracted routes, timed as in sign-off's functional mode, since the
# flow's constraints leave the test pins free and so time scan and test paths that no mode has
if { [info exists ::env(BRX_ROUTE_ECO)] } {
  set crossing_bound [get_property [get_clocks clk_core] period]
  source [file join [file dirname [info script]] .. constraints test_off.sdc]
  source $::env(BRX_ROUTE_ECO)
}

# Antenna margin. Sign-off's antenna check adds an SRAM pin's own Metal2 area into the
# cumulative ratio, which the router's check leaves out: one address net of a burst buffer
# read 205 there against 181 here, one of a filter set 216 against 168. The largest such
# term of any SRAM input is 82 (ADDR[7] of the two-port macros, 16.4 um2 of Metal2 over a
# gate area of 0.20 um2), so nets are repaired to 45% below the limit (a ratio of 110 here),
# and routed again where a diode or a layer jump was added.
set antenna_before [check_antennas]
repair_antennas sg13g2_antennanp -ratio_margin 45
global_connect
utl::info FLW 974 "antenna repair at a 45% margin, router's check $antenna_before violations before it"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antenna.rpt -verbose 1
