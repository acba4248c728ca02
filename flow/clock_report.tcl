set block [ord::get_db_block]

proc rise_arrival { pin_name } {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [format %.4f [sta::time_sta_ui [$path arrival]]]
}

# a sink at its active edge, against that edge of its clock: the edge that launches its outputs,
# which for a lockup latch is the falling one, or else the edge of its setup checks, as at the
# macros' BIST clock pins
proc sink_arrival { pin_name clock_name } {
  set pin [get_pins $pin_name]
  set port [$pin liberty_port]
  set launch ""
  set check ""
  foreach arcs [[[$pin instance] liberty_cell] timing_arc_sets] {
    if { [[$arcs from] name] != [$port name] } {
      continue
    }
    set from_edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
    if { [$arcs role] in {"Reg Clk to Q" "Latch En to Q"} } {
      set launch $from_edge
    } elseif { [$arcs role] == "setup" } {
      set check $from_edge
    }
  }
  set edge [expr {$launch != "" ? $launch : $check}]
  if { $edge == "" } {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if { $path == "NULL" } {
    return ""
  }
  set edge_time [[sta::find_clock $clock_name] time $edge]
  return [format %.4f [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

# clock cells behind the three clock pads, and the core clock's sinks
set report [open $::env(BRX_CLOCK_REPORT) w]
set buffers 0
foreach pad_name {u_pad_clk_core u_pad_clk_smp u_pad_clk_cfg} {
  set pending [list [[[$block findInst $pad_name] findITerm p2c] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if { $loads > 8 } {
      puts $report "fanout\t[$net getName]\t$loads"
    }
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
        puts $report "cell\t[$inst getName]\t$master"
        incr buffers
        lappend pending [$output getNet]
      } elseif { [string match sg13g2_*lgcp* $master] } {
        puts $report "cell\t[$inst getName]\t$master"
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        set name [pin_name $iterm]
        set arrival [sink_arrival $name [string range $pad_name 6 end]]
        if { $arrival == "" } {
          puts $report "unclocked\t$name"
        } elseif { $pad_name != "u_pad_clk_core" } {
          puts $report "sink\t[string range $pad_name 6 end]\t$name\t$arrival"
        } elseif { [[$inst getMaster] isBlock] } {
          puts $report "macro\t$name\t$arrival"
        } else {
          puts $report "register\t$name\t$arrival"
        }
      }
    }
  }
}
puts $report "buffers\t$buffers"

# insertion counts from the pad's own input, behind the board's driver and the bond pad
puts $report "pad\tu_pad_clk_core/pad\t[rise_arrival u_pad_clk_core/pad]"
foreach clock {clk_smp clk_cfg} {
  puts $report "source\t$clock\tu_pad_$clock/pad\t[rise_arrival u_pad_$clock/pad]"
}

# read registers: flops whose data comes straight from a macro's data output
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^([A-Z])_DOUT} $pin -> port] || [$iterm getNet] == "NULL" } {
      continue
    }
    set macro_clock "[$inst getName]/${port}_CLK"
    set loads [data_loads [$iterm getNet]]
    if { [llength $loads] == 0 } {
      puts $report "unread	[$inst getName]/$pin"
    }
    foreach load $loads {
      set register [$load getInst]
      set clock [$register findITerm CLK]
      puts $report "read\t[$inst getName]\t[pin_name $clock]\t$macro_clock\t[rise_arrival [pin_name $clock]]\t[rise_arrival $macro_clock]"
    }
  }
}
close $report
