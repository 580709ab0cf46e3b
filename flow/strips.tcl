# Lane strips

# Split the core height left over by the bank field between the strips by
# the lanes that each one holds. The bank field is two rows of banks around
# the central channel. Lanes 0 and 1 pack in the north strip and lane 2 in
# the south strip, so the south strip gets one third of the height. An even
# split, as planned for four lanes, left the south strip nearly empty with
# three (runs r08 to r13). Rows are on the 0.27 um row pitch.
set ::qmux_central_channel 24.3
proc lane_strips {core_ly core_uy bank_height} {
  set strips [expr {$core_uy - $core_ly - 2 * $bank_height - $::qmux_central_channel}]
  set south_y [expr {$core_ly + round($strips / 3 / 0.27) * 0.27}]
  set north_y [expr {$south_y + round(($bank_height + $::qmux_central_channel) / 0.27) * 0.27}]
  return [list $south_y $north_y [expr {$north_y + $bank_height}]]
}
