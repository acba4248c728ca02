# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_max_fanout 8 [current_design]

# every input pad is driven from the board by a modest buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# one bound for every asynchronous crossing and input: the core period of the
# mode, the shortest period on either side of any crossing in this design
# (8.138 ns in func and bist, 50 ns in shift, where rst_n reaches every
# flip-flop through the synchronizers' test bypass)
set crossing_bound [get_property [get_clocks clk_core] period]
