# scan ports, timed by the tester against clk_core, which shifts the chains;
# the budgets are shares of its period so that the file also serves the
# functional modes, where scan_en holds the chains and scan_out is ignored
set shift_period [get_property [get_clocks clk_core] period]
set_input_delay -clock clk_core -max [expr {0.4 * $shift_period}] [get_ports scan_in*]
# the tester holds scan_in for a fifth of the period after the edge, which
# covers the shift clock's insertion delay without long hold chains
set_input_delay -clock clk_core -min [expr {0.2 * $shift_period}] [get_ports scan_in*]
set_output_delay -clock clk_core -max [expr {0.2 * $shift_period}] [get_ports scan_out*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]
set_load 10.0 [get_ports scan_out*]

# scan_en switches between shift and capture under the tester, on the same
# clock; the modes that hold it constant override this by case analysis
set_input_delay -clock clk_core -max [expr {0.4 * $shift_period}] [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
