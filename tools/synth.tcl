lassign $argv order out
if {$order eq "" || $out eq ""} {
  error "usage: gatesyn tools/synth.tcl PRED_ORDER OUT_DIR"
}
file mkdir $out
set_thread_count 4

# slow corner libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the technology, not the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pads only where the RTL places them; clock gates and delay cells are left to layout
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_dlygate4sd*
}

# registers stay as written, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top brx_chip -parameter PRED_ORDER=$order {*}[lsort [glob rtl/*.sv]]
link_design brx_chip

# the clock gates carry the test enable and must survive even where always open
set gates [get_cells -quiet -filter {ref_name == sg13g2_slgcp_1} *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the pad ring needs no port buffers, and placement rebuilds buffer trees
set_layout_estimate -no_port_buffers -figures {hand_over 0.1}

read_sdc constraints/func.sdc

synthesize -stages $out/stages

report_results
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_check_types > $out/check_types.txt
write_netlist $out/brx_chip.v

# cell counts: logic without buffers and ties, and all cells
set all 0
set logic 0
set registers 0
set macros 0
foreach cell [get_cells *] {
  incr all
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match sg13g2_IOPad* $name]} {
    incr macros
    continue
  }
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $name]} {
    continue
  }
  incr logic
  if {[string match sg13g2_*df* $name]} {
    incr registers
  }
}
set counts [open $out/cell_count.txt w]
puts $counts "pred_order $order"
puts $counts "logic_cells $logic"
puts $counts "registers $registers"
puts $counts "macros_and_pads $macros"
puts $counts "all_cells $all"
close $counts
puts "cells: PRED_ORDER $order, $logic logic cells without buffers and ties, $all in all"
