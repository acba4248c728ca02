# rst_n is asserted asynchronously and released through the reset synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bist_en is asynchronous to every clock and enters through brx_sync
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports bist_en]
set_false_path -hold -from [get_ports bist_en]

# each brx_sync first stage takes one signal from another clock domain or an
# asynchronous pin (bist_en), so its path is bounded and not timed between the clocks
set sync_inputs [get_pins *.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# reset synchronizers clear asynchronously from soft resets and resets of other
# domains; their release is retimed by their own two stages
set reset_clears {}
foreach stage [get_cells *.second_stage*] {
  regsub {\.second_stage.*$} [get_full_name $stage] {} prefix
  lappend reset_clears {*}[get_pins $prefix.*_stage*/RESET_B]
}
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_clears
set_false_path -hold -to $reset_clears
