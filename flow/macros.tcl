# Bank and list macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# find the macros by master and path
set banks {}
set lists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_list\.g_macro\\?\[(\d+)\\?\]\.u_sram} $name -> index]} {
    dict set lists $index $inst
  }
}
if {[dict size $banks] != 8 || [dict size $lists] != 2} {
  utl::error FLW 101 "expected 8 banks and 2 list macros, found [dict size $banks] and [dict size $lists]"
}

set bank_master [[dict get $banks 0] getMaster]
set list_master [[dict get $lists 0] getMaster]
set macro_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set list_height [expr {double([$list_master getHeight]) / $dbu}]

# Row layout. The channel between the rows holds the walkers and arbiters,
# and the strips above and below hold the lane packers.
source [file join [file dirname [info script]] strips.tcl]
lassign [lane_strips $core_ly $core_uy $bank_height] south_y north_y
utl::info FLW 104 "south strip [format %.2f [expr {$south_y - $core_ly}]] um, north strip [format %.2f [expr {$core_uy - $north_y - $bank_height}]] um"

# Column layout. Each pair channel holds its banks' registers and the DMA
# staging, the back gap separates two pairs, and the list channel holds the
# list read registers. The rest of the width is split between the west
# column (intake registers) and the east column (output stages of lanes 1
# and 2).
set pair_channel 20.52
set back_gap 2.16
set list_channel 7.56
set fixed [expr {5 * $macro_width + 2 * $pair_channel + $back_gap + $list_channel}]
set west_column [expr {($core_ux - $core_lx - $fixed) / 2}]
if {$west_column < 5.0} {
  utl::error FLW 102 "core of [format %.2f [expr {$core_ux - $core_lx}]] um is too narrow for the bank field"
}

set pair_x0 [expr {$core_lx + $west_column}]
set pair_x1 [expr {$pair_x0 + 2 * $macro_width + $pair_channel + $back_gap}]
set list_x [expr {$pair_x1 + 2 * $macro_width + $pair_channel + $list_channel}]

# Pins sit on the west edge of an unflipped macro. The west bank of each pair
# is mirrored (MY) so that both banks face the pair channel, and the north
# row is flipped (MX) so that its address and control pins face the central
# channel.
proc place_memory {inst x y orient} {
  utl::info FLW 103 "[$inst getName] at ([format %.3f $x], [format %.3f $y]) $orient"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

foreach {pair row_y west_orient east_orient pair_x} [list \
    0 $north_y R180 MX $pair_x0 \
    1 $north_y R180 MX $pair_x1 \
    2 $south_y MY R0 $pair_x0 \
    3 $south_y MY R0 $pair_x1] {
  set west_x [snap $pair_x 0.054]
  set east_x [snap [expr {$pair_x + $macro_width + $pair_channel}] 0.054]
  place_memory [dict get $banks [expr {2 * $pair}]] $west_x $row_y $west_orient
  place_memory [dict get $banks [expr {2 * $pair + 1}]] $east_x $row_y $east_orient
}

# list macros beside the east pairs, against the central channel
set list_x [snap $list_x 0.054]
place_memory [dict get $lists 0] $list_x $north_y MX
place_memory [dict get $lists 1] $list_x [snap [expr {$south_y + $bank_height - $list_height}] 0.27] R0
