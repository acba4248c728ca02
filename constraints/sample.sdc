# sample bus, pin timing against the forwarded sample clock
set_input_delay -clock clk_smp -max 22.0 [get_ports smp_*]
set_input_delay -clock clk_smp -min 2.0 [get_ports smp_*]

# sample FIFO words are written on clk_smp and read in the core domain only
# after their write pointer has passed its synchronizer, two core edges later,
# so the read path is bounded rather than timed between the clocks
set fifo_words [get_cells u_core.u_smp_if.g_entry*.entry_word*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]
