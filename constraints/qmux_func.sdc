# Quetzal-MUX functional mode

set core_period 943
set cfg_period 5000
set port_share {grant 0.40 dma 0.45 encoder 0.65 register 0.50 scan 0.40}

# Hold scan_en low, because the chains shift only in test mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] qmux_common.sdc]
