# memory BIST at speed, on the functional clocks: BIST requested, scan and test bypasses off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]

# in this mode the scan ports carry no function: scan_en deselects the scan
# data pins, and scan_out shows the last flop of a chain, as the equivalence
# proof of the placed netlist with scan_en at 0 and the scan outputs removed
# shows; the chains also cross into the clk_cfg and clk_smp domains, so their
# port paths are bounded by one core period instead of timed against clk_core
# scan_in keeps the capture clock's insertion delay, because the tester's input delay
# is referred to clk_core at its pad, as in shift mode; the hold repair of those paths
# builds on that delay
set_max_delay $crossing_bound -from [get_ports scan_in*]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]

# the lockup latches pass a chain from one clock domain to the next, which
# only shift uses; their paths are bounded in the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells scan_lockup_*]
