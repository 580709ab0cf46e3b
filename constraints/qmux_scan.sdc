# Quetzal-MUX scan crossings

# The chains cross between the clocks once each, inside chain 0: a core_clk
# flop shifts into the first cfg_clk flop, and the cfg_clk lockup latch
# shifts into the next core_clk flop. Source this file in the functional
# mode only, after the mode's own file. In shift mode both clocks run at one
# period and these paths keep their own clock relation, the latch's hold
# check included.
#
# The crossings are found in the netlist, so that each exception names the
# registers and scan inputs of a crossing and nothing else. Before the chains
# are stitched (after global placement) there is no crossing, and this file
# then sets nothing.

# Return the registers of a clock as a list of cell names
proc qmux_scan_register_names {clock} {
    set names {}
    foreach cell [all_registers -clock $clock] {
        lappend names [get_full_name $cell]
    }
    return $names
}

# Return the scan inputs of a clock's registers
proc qmux_scan_inputs {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "qmux constraints: no scan inputs found on $clock registers"
    }
    return $pins
}

# Find the core_clk registers that drive a cfg_clk scan input, and those
# inputs (the fan-in of the few cfg_clk scan inputs is searched)
proc qmux_scan_entry {} {
    set core_names [qmux_scan_register_names core_clk]
    set sources {}
    set entries {}
    foreach pin [qmux_scan_inputs cfg_clk] {
        set found 0
        foreach cell [get_fanin -to $pin -flat -only_cells] {
            set name [get_full_name $cell]
            if {[lsearch -exact $core_names $name] >= 0} {
                lappend sources $name
                set found 1
            }
        }
        if {$found} {
            lappend entries $pin
        }
    }
    return [list [lsort -unique $sources] $entries]
}

# Find the cfg_clk registers and latch that drive a core_clk scan input, and
# those inputs (the fan-out of the few cfg_clk registers is searched)
proc qmux_scan_exit {} {
    set core_names [qmux_scan_register_names core_clk]
    qmux_scan_inputs core_clk
    set sources {}
    set entries {}
    foreach cell [all_registers -clock cfg_clk] {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set found 0
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            if {[get_property $pin lib_pin_name] ne "SI"} {
                continue
            }
            if {[lsearch -exact $core_names [get_full_name [get_cells -of_objects $pin]]] >= 0} {
                lappend entries $pin
                set found 1
            }
        }
        if {$found} {
            lappend sources [get_full_name $cell]
        }
    }
    return [list $sources $entries]
}

foreach crossing {qmux_scan_entry qmux_scan_exit} {
    lassign [$crossing] sources entries
    if {![llength $entries]} {
        continue
    }
    # Bound the crossing by one core_clk period, because SI is captured only
    # with scan_en high, when both clocks run at the shift period
    set_max_delay -ignore_clock_latency $core_period -from [get_cells $sources] -to $entries
    # Drop hold on the crossing, which scan_en holds off in this mode
    set_false_path -hold -from [get_cells $sources] -to $entries
}
