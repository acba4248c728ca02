# functional mode: scan, test bypasses and BIST off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# the scan ports carry no function while scan_en is held low: the scan data
# pins that scan_in reaches are deselected, and scan_out only shows the last
# flop of a chain, as the equivalence proof of the placed netlist with scan_en
# at 0 and the scan outputs removed shows; their setup is checked in shift
# mode, and their hold stays checked here
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# the lockup latches pass a chain from one clock domain to the next during
# shift only; their loads are scan data pins, deselected here as above
set_false_path -setup -from [get_cells scan_lockup_*]
