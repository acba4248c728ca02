foreach lib $::env(BRX_LIBS) {
  read_liberty $lib
}
read_db $::env(BRX_ODB)
read_sdc $::env(BRX_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(BRX_IR_DIR)

# no workload activity yet: a flat activity, and the drop scaled to the planning power,
# which is linear in current
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
set scale [expr {$::env(BRX_POWER_W) / $power}]
utl::info FLW 961 [format "power at a flat activity %.1f mW, drop scaled by %.3f to %.1f mW" \
  [expr {$power * 1e3}] $scale [expr {$::env(BRX_POWER_W) * 1e3}]]

# sources at the core-side supply pins of the core pads only
foreach {net_name pattern volts} {VDD sg13g2_IOPadVdd 1.2 VSS sg13g2_IOPadVss 0.0} {
  set sources [open $::env(BRX_IR_DIR)/$net_name.vsrc w]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $pattern } {
      continue
    }
    set box [[$inst findITerm [string tolower $net_name]] getBBox]
    puts $sources [format "%.1f, %.1f, 70, %.2f" \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $volts]
  }
  close $sources
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $::env(BRX_IR_DIR)/$net_name.vsrc \
    -voltage_file $::env(BRX_IR_DIR)/$net_name.raw.csv

  # voltages at the planning power
  set input [open $::env(BRX_IR_DIR)/$net_name.raw.csv]
  set output [open $::env(BRX_IR_DIR)/$net_name.voltage.csv w]
  puts $output [gets $input]
  while { [gets $input line] >= 0 } {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set scaled [expr {$volts + ($voltage - $volts) * $scale}]
    puts $output [join [lreplace $fields end end [format %.6f $scaled]] ,]
  }
  close $input
  close $output
}
