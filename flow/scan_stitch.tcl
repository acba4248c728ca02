set block [ord::get_db_block]
set db [ord::get_db]

# clock domain of a pin: the pad at the root of its clock net, through buffers and clock gates
proc clock_root { net } {
  global brx_clock_roots
  set start $net
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return none
    }
    if { [info exists brx_clock_roots($net)] } {
      set root $brx_clock_roots($net)
      set brx_clock_roots($start) $root
      return $root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_IOPad* $master] } {
      set root [$inst getName]
      set brx_clock_roots($start) $root
      return $root
    }
    if { [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master] } {
      set input [$inst findITerm A]
      if { $input == "NULL" } {
        set input [$inst findITerm CLK]
      }
      set net [$input getNet]
      continue
    }
    set root "[$inst getName]/[[$driver getMTerm] getName]"
    set brx_clock_roots($start) $root
    return $root
  }
  return none
}

# a flop whose data comes from another domain, a port or a tie is a synchronizer's first stage
proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 1
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_(IOPad|tie)} $master] } {
      return 1
    }
    if { [$driver findITerm CLK] != "NULL" && [regexp {^sg13g2_s?df} $master] } {
      if { [clock_root [[$driver findITerm CLK] getNet]] != $domain } {
        return 1
      }
    }
  }
  return 0
}

# a flop whose reset pin is driven by logic, not held high by a tie, has a known value after reset
proc has_reset { inst } {
  set iterm [$inst findITerm RESET_B]
  if { $iterm == "NULL" } {
    return 0
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

proc pin_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a first global placement, where the flow skipped it because the pads are placed
set placed 0
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    incr cells
    if { [$inst isPlaced] } {
      incr placed
    }
  }
}
if { $placed < $cells / 2 } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# scan flops by domain, the core clock last
set domains {}
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 931 "[$inst getName] is not placed; chains are stitched after global placement"
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}
set order {}
foreach domain [dict keys $domains] {
  lappend order [list $domain [llength [dict get $domains $domain]]]
}
set order [lsort -integer -index 1 $order]

# serpentine over columns, so that a chain runs up one column and down the next
set column_width [expr {100 * [$block getDbUnitsPerMicron]}]
set sequence {}
foreach entry $order {
  set domain [lindex $entry 0]
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $along]
  }
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend sequence [list [lindex $item 0] $domain]
  }
}

# two chains of equal length
set total [llength $sequence]
set half [expr {($total + 1) / 2}]
set chains [list [lrange $sequence 0 [expr {$half - 1}]] [lrange $sequence $half end]]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

for { set chain 0 } { $chain < 2 } { incr chain } {
  set flops [lindex $chains $chain]

  # each chain ends on a flop with a reset, so that its scan output is known
  # after reset in functional mode, and never on a synchronizer's first stage
  set last [expr {[llength $flops] - 1}]
  for { set index $last } { $index > 0 } { incr index -1 } {
    set inst [lindex $flops $index 0]
    if { ![first_stage $inst] && [has_reset $inst] } {
      break
    }
  }
  if { $index == 0 } {
    utl::error FLW 935 "chain $chain has no flop with a reset that is not a synchronizer's first stage"
  }
  if { $index != $last } {
    set flops [concat [lrange $flops 0 [expr {$index - 1}]] [lrange $flops [expr {$index + 1}] end] \
      [list [lindex $flops $index]]]
  }

  # scan input from its pad
  set pad [$block findInst u_pad_scan_in_$chain]
  if { $pad == "NULL" } {
    utl::error FLW 932 "no pad u_pad_scan_in_$chain"
  }
  set previous_net [pin_net $pad p2c scan_in_$chain]
  set previous_domain ""
  set previous_clock "NULL"
  set lockups 0

  foreach item $flops {
    lassign $item inst domain
    set clock [[$inst findITerm CLK] getNet]

    # lockup latch where the chain passes into another clock domain
    if { $previous_domain != "" && $domain != $previous_domain } {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$lockups]
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set group [$inst getGroup]
      if { $group != "NULL" } {
        $group addInst $latch
        $group addInst $tie
      }
      set tie_net [odb::dbNet_create $block scan_lockup_tie_net_${chain}_$lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      set previous_net [odb::dbNet_create $block scan_lockup_net_${chain}_$lockups]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [pin_net $inst Q "scan_q_[$inst getId]"]
    set previous_domain $domain
    set previous_clock $clock
  }

  # scan output to its pad, in place of the tie that held it low
  set pad [$block findInst u_pad_scan_out_$chain]
  if { $pad == "NULL" } {
    utl::error FLW 933 "no pad u_pad_scan_out_$chain"
  }
  set pad_input [$pad findITerm c2p]
  set old_net [$pad_input getNet]
  $pad_input disconnect
  $pad_input connect $previous_net
  if { $old_net != "NULL" } {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      } elseif { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  set first [lindex $flops 0 0]
  set last [lindex $flops end 0]
  puts $report "chain $chain length [llength $flops] lockups $lockups first [$first getName] last [$last getName]"
  utl::info FLW 934 "scan chain $chain: [llength $flops] flops, $lockups lockup latches"
}
close $report

# supplies of the lockup latches and their ties
global_connect
