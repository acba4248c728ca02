source $::env(BRX_FLOORPLAN_TCL)

# no rows within the macros' halos
cut_rows -halo_width_x $::brx_halo -halo_width_y $::brx_halo
