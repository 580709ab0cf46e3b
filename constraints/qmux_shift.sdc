# Quetzal-MUX scan shift mode

set core_period 10000
set cfg_period 10000
set port_share {grant 0.40 dma 0.40 encoder 0.40 register 0.40 scan 0.40}

# Hold scan_en high, so that only the shift paths are timed. The timer still
# clocks the flops behind the clock gates with their test enable at 1; the
# sign-off check of clock pins in this mode fails otherwise.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] qmux_common.sdc]
