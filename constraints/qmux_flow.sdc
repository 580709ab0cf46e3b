# Quetzal-MUX implementation constraints

set core_period 943
set cfg_period 5000
set port_share {grant 0.40 dma 0.45 encoder 0.65 register 0.50 scan 0.40}

# Budget the encoder ready 25 ps late in the flow
# In run r11 the flow's final report gave -1.0 ps as its worst setup slack
# on the ready paths, while sign-off found them up to 18.6 ps short at SS on
# the extracted layout. Hold keeps the specification's budget.
set ready_margin 25

# Leave scan_en free, so that the flow repairs hold on the shift paths as well

# Read the common file beside the original, because synthesis hands on a copy of this one
set constraints [file dirname [info script]]
if {![file exists [file join $constraints qmux_common.sdc]]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints qmux_common.sdc]

# Bound scan_en into the cfg_clk registers by one core_clk period. It only
# changes while both clocks run at the shift period, so the near-coincident
# core_clk and cfg_clk edges that the timer would pair never launch it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en] -to [all_registers -clock cfg_clk]
