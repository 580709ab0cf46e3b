# Quetzal-MUX scan crossings

# The chains cross between the clocks once each, inside chain 0: a core_clk
# flop shifts into the first cfg_clk flop, and the cfg_clk lockup latch
# shifts into the next core_clk flop. Source this file in the functional
# mode only. In shift mode both clocks run at one period and these paths
# keep their own clock relation, the latch's hold check included.

# Find the scan inputs of each clock's registers
set cfg_scan_inputs {}
foreach pin [all_registers -clock cfg_clk -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend cfg_scan_inputs $pin
    }
}
set core_scan_inputs {}
foreach pin [all_registers -clock core_clk -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend core_scan_inputs $pin
    }
}
if {![llength $cfg_scan_inputs] || ![llength $core_scan_inputs]} {
    error "qmux constraints: no scan inputs found on cfg_clk or core_clk registers"
}

# Bound the scan entry into the cfg_clk flops by one core_clk period, because
# SI is captured only with scan_en high, when both clocks run at the shift period
set_max_delay -ignore_clock_latency $core_period -from [all_registers -clock core_clk] -to $cfg_scan_inputs
# Drop hold on the scan entry into the cfg_clk flops, which scan_en holds off in this mode
set_false_path -hold -from [all_registers -clock core_clk] -to $cfg_scan_inputs

# Bound the lockup latch into its core_clk flop by one core_clk period, because
# SI is captured only with scan_en high, when both clocks run at the shift period
set_max_delay -ignore_clock_latency $core_period -from [all_registers -clock cfg_clk] -to $core_scan_inputs
# Drop hold from the lockup latch, which scan_en holds off in this mode
set_false_path -hold -from [all_registers -clock cfg_clk] -to $core_scan_inputs
