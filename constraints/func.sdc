# clocks
create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name clk_smp -period 48.828 [get_ports clk_smp]
create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]

# the divide-by-6 register in the core domain drives the clk_mac pad, so the
# forwarded clock is defined on the port, where the MAC samples it
create_generated_clock -name clk_mac -source [get_ports clk_core] -divide_by 6 [get_ports clk_mac]

# test_mode is static and low in every functional mode; the flow reads this
# file alone, so holding it here keeps the test bypass of the reset
# synchronizers and the clock gates' test enables out of its repair, while
# scan_en stays free so that shift paths get hold repair
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] sample.sdc]
source [file join [file dirname [info script]] mac.sdc]
source [file join [file dirname [info script]] ring.sdc]
source [file join [file dirname [info script]] core.sdc]
