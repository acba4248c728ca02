# setup repair on the extracted routes, sourced by the layout's post-route hook. This
# extraction reads less wire capacitance than sign-off's: the worst path of the rebuilt
# layout met here by 0.25 ns and missed there by 0.12 ns. So the repair aims at 0.5 ns,
# and leaves out the last-gasp moves, which touch the clock tree and its macro clock leads.
# repair_design is left out: on the layout with the three-entry burst queue it repaired no
# net in its first call and then stopped the run with an internal error in its buffer site
# search (LPN-0009), and sign-off's electrical check judges the limits of the routed design.
repair_routed_timing -setup_margin 0.5 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -repair_args {-skip_last_gasp} -skip_design
