foreach lib $::env(BRX_LIBS) {
  read_liberty $lib
}
read_db $::env(BRX_ODB)
set db [ord::get_db]

# abstract and netlist
if { [info exists ::env(BRX_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(BRX_LEF)
}

# fillers, bond pads and pad corners carry no logic, so the netlist leaves them out
if { [info exists ::env(BRX_VERILOG)] } {
  set physical_only {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_SPACER PAD_SPACER COVER CORE_WELLTAP ENDCAP} } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(BRX_VERILOG)
}

# timing model of the one corner whose libraries are loaded
if { [info exists ::env(BRX_LIBERTY)] } {
  read_sdc $::env(BRX_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(BRX_SPEF)
  report_parasitic_annotation -report_unannotated > $::env(BRX_ANNOTATION)
  write_timing_model -library_name brx_chip_$::env(BRX_CORNER) $::env(BRX_LIBERTY)
}
