# Quetzal-MUX common constraints

source /opt/signoff/sdc.tcl

# Find design objects, stopping on a pattern that matches nothing
proc qmux_find {command patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [$command -quiet $pattern]
        if {![llength $objects]} {
            error "qmux constraints: $command $pattern matches nothing"
        }
        lappend found {*}$objects
    }
    return $found
}

# Budget one interface as a share of its clock period
proc qmux_port_budget {outside period share inputs outputs} {
    set budget [expr {$share * $period}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Define core_clk
create_clock -name core_clk -period $core_period [qmux_find get_ports core_clk]

# Define cfg_clk
create_clock -name cfg_clk -period $cfg_period [qmux_find get_ports cfg_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Add clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros twice as much, because their one Liberty view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean register clock arrival
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Budget the grant intake
qmux_port_budget $core_outside $core_period [dict get $port_share grant] \
    [qmux_find get_ports {grant_valid grant_desc*}] \
    [qmux_find get_ports grant_ready]

# Budget the DMA intake
qmux_port_budget $core_outside $core_period [dict get $port_share dma] \
    [qmux_find get_ports {dma_valid dma_addr* dma_data*}] \
    [qmux_find get_ports dma_ready]

# Budget the encoder links
# A mode may budget the ready later than its share by ready_margin (ps).
if {![info exists ready_margin]} {
    set ready_margin 0
}
qmux_port_budget $core_outside $core_period [dict get $port_share encoder] \
    {} [qmux_find get_ports {enc*_valid enc*_data* enc*_sop enc*_eop enc*_bytes* enc*_tag*}]
set_input_delay {*}$core_outside -max [expr {[dict get $port_share encoder] * $core_period + $ready_margin}] \
    [qmux_find get_ports enc*_ready]
set_input_delay {*}$core_outside -min 0 [qmux_find get_ports enc*_ready]

# Budget the register port
qmux_port_budget $cfg_outside $cfg_period [dict get $port_share register] \
    [qmux_find get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}] \
    [qmux_find get_ports {cfg_ack cfg_rdata*}]

# Budget the scan ports
qmux_port_budget $core_outside $core_period [dict get $port_share scan] \
    [qmux_find get_ports {scan_en scan_in*}] \
    [qmux_find get_ports scan_out*]

# Find the reset synchronizers
set core_reset_first [qmux_find get_pins u_reset_sync.core_chain.first_stage*/D]
set cfg_reset_first [qmux_find get_pins u_reset_sync.cfg_chain.first_stage*/D]

# Clock the reset pins with no delay, so that the bounds below replace their clock relation
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]

# Bound the core reset pin by one core_clk period, because it is asynchronous and only its synchronizer reads it
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $core_reset_first
# Drop hold on the core reset pin, since the synchronizer resolves any edge
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first

# Bound the cfg reset pin by one core_clk period, because it is asynchronous and only its synchronizers read it
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n] -to $cfg_reset_first
# Drop hold on the cfg reset pin, since the synchronizer resolves any edge
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_first

# The cfg reset pin is also synchronized into core_clk; bound and drop hold the same way
set cfg_reset_core_first [qmux_find get_pins u_reset_sync.cfg_core_chain.first_stage*/D]
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n] -to $cfg_reset_core_first
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_core_first

# Find the reset handover between the clocks
set bridge_reset_request [qmux_find get_cells u_reset_sync.bridge_reset_request*]
set bridge_core_reset_first [qmux_find get_pins u_reset_sync.bridge_core_chain.first_stage*/D]
set bridge_core_done [qmux_find get_cells u_reset_sync.bridge_core_done*]
set bridge_cfg_reset_first [qmux_find get_pins u_reset_sync.bridge_cfg_chain.first_stage*/D]

# Bound the bridge reset request into core_clk by one core_clk period, because the clocks are unrelated
set_max_delay -ignore_clock_latency $core_period -from $bridge_reset_request -to $bridge_core_reset_first
# Drop hold into the bridge core reset synchronizer, which resolves any edge
set_false_path -hold -from $bridge_reset_request -to $bridge_core_reset_first

# Bound the core half's answer back into cfg_clk by one core_clk period, because the clocks are unrelated
set_max_delay -ignore_clock_latency $core_period -from $bridge_core_done -to $bridge_cfg_reset_first
# Drop hold into the bridge cfg reset synchronizer, which resolves any edge
set_false_path -hold -from $bridge_core_done -to $bridge_cfg_reset_first

# Find the bridge handshake flags
set request_flag [qmux_find get_cells u_cfg_bridge.request_flag*]
set request_first [qmux_find get_pins u_cfg_bridge.request_chain.first_stage*/D]
set ack_flag [qmux_find get_cells u_cfg_bridge.ack_flag*]
set ack_first [qmux_find get_pins u_cfg_bridge.ack_chain.first_stage*/D]

# Bound the request flag into core_clk by one core_clk period, because the clocks are unrelated
set_max_delay -ignore_clock_latency $core_period -from $request_flag -to $request_first
# Drop hold into the request synchronizer, which resolves any edge
set_false_path -hold -from $request_flag -to $request_first

# Bound the acknowledge flag into cfg_clk by one core_clk period, because the clocks are unrelated
set_max_delay -ignore_clock_latency $core_period -from $ack_flag -to $ack_first
# Drop hold into the acknowledge synchronizer, which resolves any edge
set_false_path -hold -from $ack_flag -to $ack_first

# Find the bridge held data
set request_fields [qmux_find get_cells {u_cfg_bridge.reg_we* u_cfg_bridge.reg_addr* u_cfg_bridge.reg_wdata*}]
set core_registers [all_registers -clock core_clk]
set read_hold [qmux_find get_cells u_cfg_bridge.read_hold*]
set read_data [qmux_find get_pins u_cfg_bridge.cfg_rdata*/D]

# Bound the held request fields into core_clk by one core_clk period. They load at
# the cfg_clk edge that raises the request flag, which then takes two core_clk edges.
set_max_delay -ignore_clock_latency $core_period -from $request_fields -to $core_registers
# Drop hold on the held request fields, which stay still until the acknowledge returns
set_false_path -hold -from $request_fields -to $core_registers

# Bound the held read data into cfg_clk by one core_clk period. It loads at the
# core_clk edge that sets the acknowledge flag, which then takes two cfg_clk edges.
set_max_delay -ignore_clock_latency $core_period -from $read_hold -to $read_data
# Drop hold on the held read data, which stays still until the next access
set_false_path -hold -from $read_hold -to $read_data
