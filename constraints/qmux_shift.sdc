# Quetzal-MUX scan shift mode

set core_period 10000
set cfg_period 10000
set port_share {grant 0.40 dma 0.40 encoder 0.40 register 0.40 scan 0.40}

# Leave scan_en free. With it held at 1 the timer passes no clock edge
# through the clock gates, and every flop behind them would go untimed.

source [file join [file dirname [info script]] qmux_common.sdc]
