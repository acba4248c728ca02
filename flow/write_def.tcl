read_db $::env(BRX_ODB)
write_def $::env(BRX_DEF)

# the netlist of the same database, for equivalence
if { [info exists ::env(BRX_VERILOG)] } {
  write_verilog $::env(BRX_VERILOG)
}
