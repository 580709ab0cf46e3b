# Power grid

# connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails under M9 straps, which are the block's supply
# pins. M8 runs along the rails, so it is used only over the macros, where a
# strap cannot cut a rail off from its via stacks.
# The straps stand 5.4 um apart for each net. At 10.8 um the rails that end
# at a macro were fed from one side up to 10 um away, and the clock buffers
# there dropped 2.40% on VDD and 2.21% on VSS (run r18, sign-off).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.4 -spacing 2.3 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}

# Stack from the rails to M9 two cuts wide, to keep the vertical tracks
# under each strap open for signals. The cuts stand 114 nm apart: at the
# default pitch the two V6 cuts were 34 nm apart, and the sign-off DRC found
# 3,048 breaks of the 45 nm V6 spacing in run r11's GDS; V8 needs the 114.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -max_rows 1 -cut_pitch 0.114

# Macro grid: M5 straps over the macros' M4 supply strips and M8 straps
# across them, joined to the M9 straps above.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.08 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}

# Space the stacked M6 to M7 cuts at 78 nm and the M8 to M9 cuts at 114 nm,
# or the GDS fails the via spacing rules. Six rows of cuts at most: with the
# 20 rows that the 1.6 um M8 strap took, the M6 pads of the stack were 1.6 um
# tall, against the 640 nm that M6 allows (63 sign-off DRC markers in run
# r11, with 9 of M7's enclosure of V7).
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
