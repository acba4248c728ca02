foreach lib $::env(BRX_LIBS) {
  read_liberty $lib
}
read_db $::env(BRX_ODB)
foreach sdc $::env(BRX_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(BRX_PARASITICS) == "extract" } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(BRX_TIMING_REPORT)].spef
  write_spef $spef

  # the nets between the ports and their pads are left to the pads' pin capacitance, as sign-off
  # times them. The extractor puts the pad cell's own pin metal, 1.5 pF, on each of them, which
  # at the slow corner adds 1.9 ns to the rising edge behind a clock pad and 3.1 ns to the falling
  set core_spef [file rootname $spef]_core.spef
  set source [open $spef r]
  set target [open $core_spef w]
  set block {}
  set in_net 0
  set left_out 0
  while { [gets $source line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set in_net 1
      set block [list $line]
    } elseif { $in_net } {
      lappend block $line
      if { $line == "*END" } {
        set in_net 0
        if { [lsearch -glob $block {\*P *}] >= 0 } {
          incr left_out
        } else {
          puts $target [join $block "\n"]
        }
      }
    } else {
      puts $target $line
    }
  }
  close $source
  close $target
  utl::info FLW 982 "$left_out port nets left to the pads' pin capacitance"
  read_spef $core_spef
} else {
  estimate_parasitics -placement
}

# slack at this corner
set report [open $::env(BRX_TIMING_REPORT) w]
foreach {check min_max} {setup max hold min} {
  puts $report [format "%s_wns_ns %.3f" $check [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
  puts $report [format "%s_tns_ns %.3f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]]
  set registers [all_registers -clock clk_core]
  set paths [find_timing_paths -from $registers -to $registers -path_delay $min_max -group_path_count 1]
  puts $report [format "%s_wns_clk_core_registers_ns %.3f" $check [sta::time_sta_ui [[lindex $paths 0] slack]]]

  # the worst ends, one line each
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.0] {
    puts $report [format "%s_end %.3f %s %s" $check [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
close $report

# clocks, in the functional mode only
if { [info exists ::env(BRX_CLOCK_REPORT)] } {
  source [file join [file dirname [info script]] clock_report.tcl]
}
