# scan shift: chains selected, reset synchronizers bypassed and clock gates open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester shifts every clock input with one waveform
create_clock -name clk_core -period 50.0 -waveform {0 25} [get_ports clk_core]
create_clock -name clk_smp -period 50.0 -waveform {0 25} [get_ports clk_smp]
create_clock -name clk_cfg -period 50.0 -waveform {0 25} [get_ports clk_cfg]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] sample.sdc]
source [file join [file dirname [info script]] ring.sdc]
source [file join [file dirname [info script]] core.sdc]

# clk_mac is not forwarded during shift; the MAC pins are plain outputs of the shift clock
set_load 10.0 [get_ports {mac_* clk_mac}]
set_output_delay -clock clk_core -max 22.0 [get_ports {mac_* clk_mac}]
set_output_delay -clock clk_core -min 0.0 [get_ports {mac_* clk_mac}]
