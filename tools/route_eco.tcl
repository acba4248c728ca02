# setup repair on the extracted routes, sourced by the layout's post-route hook. This
# extraction reads less wire capacitance than sign-off's: the worst path of the rebuilt
# layout met here by 0.25 ns and missed there by 0.12 ns. So the repair aims at 0.5 ns,
# and leaves out the last-gasp moves, which touch the clock tree and its macro clock leads.
repair_routed_timing -setup_margin 0.5 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -repair_args {-skip_last_gasp}
