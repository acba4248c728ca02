# configuration ring, pin timing against clk_cfg
set_input_delay -clock clk_cfg -max 40.0 [get_ports {cfg_in cfg_frame}]
set_input_delay -clock clk_cfg -min 0.0 [get_ports {cfg_in cfg_frame}]
set_output_delay -clock clk_cfg -max 40.0 [get_ports cfg_out]
set_output_delay -clock clk_cfg -min 0.0 [get_ports cfg_out]
set_load 10.0 [get_ports cfg_out]

# the ring holds a command in its shift register from the end of the frame
# until the core has taken it after the synchronized request, so the path is
# bounded rather than timed between the clocks
set ring_command [get_cells u_core.u_cfg_ring.u_link.shift*]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_command -to [get_clocks clk_core]
set_false_path -hold -from $ring_command -to [get_clocks clk_core]

# the core holds its reply until the ring has seen the synchronized acknowledge
set ring_reply [get_cells u_core.u_cfg_ring.u_regs.acknowledge_data*]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_reply -to [get_clocks clk_cfg]
set_false_path -hold -from $ring_reply -to [get_clocks clk_cfg]
