# MAC bus, pin timing against the forwarded clock, with the board load
set_load 10.0 [get_ports {mac_* clk_mac}]
set_output_delay -clock clk_mac -max 22.0 [get_ports mac_*]
set_output_delay -clock clk_mac -min 0.0 [get_ports mac_*]

# the MAC bus registers load four core cycles before the clk_mac rising edge
# and hold for six, so setup is checked from that launch edge and hold against
# the clk_mac edge two core cycles before it; a testbench assertion on the
# launch phase proves the multicycle
set_multicycle_path -setup -start 4 -from [get_clocks clk_core] -to [get_ports mac_*]
set_multicycle_path -hold -start 5 -from [get_clocks clk_core] -to [get_ports mac_*]
