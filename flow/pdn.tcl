source $::env(BRX_FLOORPLAN_TCL)

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads

# core ring, fed by the twelve core pads
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 20.0 -spacings 3.0 \
  -core_offsets 3.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}

# cell rails
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# vertical straps over the whole core, at half the horizontal pitch so that the via stacks
# from the rails stand every 40 um along each row
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 40.0 -offset 20.0 \
  -extend_to_core_ring

# horizontal straps over each region at the channel's pitch, since the gap accumulator
# in the north band draws as much current per area as the channel
lassign $::brx_core core_x0 core_y0 core_x1 core_y1
foreach entry $::brx_regions {
  lassign $entry name box
  lassign $box x0 y0 x1 y1
  set pitch 80.0
  set first [expr {$y0 - $core_y0 + 20.0}]
  set count [expr {int(($y1 - $y0 - 26.0) / $pitch) + 1}]
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch $pitch -offset $first \
    -number_of_straps $count -extend_to_core_ring
}

# via stacks from the rails and between the top metals
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 straps across the macros' Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}
