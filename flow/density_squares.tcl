# Cell density in 10 um squares

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set square [expr {10 * $dbu}]
set columns [expr {([$core dx] + $square - 1) / $square}]
set rows [expr {([$core dy] + $square - 1) / $square}]

# Add the overlap of one box with each square to a dictionary of areas.
proc add_box {areas_name box x0 y0 square} {
  upvar $areas_name areas
  set lx [expr {max([$box xMin], $x0)}]
  set ly [expr {max([$box yMin], $y0)}]
  set ux [$box xMax]
  set uy [$box yMax]
  for {set column [expr {($lx - $x0) / $square}]} {$x0 + $column * $square < $ux} {incr column} {
    for {set row [expr {($ly - $y0) / $square}]} {$y0 + $row * $square < $uy} {incr row} {
      set sx0 [expr {$x0 + $column * $square}]
      set sy0 [expr {$y0 + $row * $square}]
      set overlap [expr {double(min($ux, $sx0 + $square) - max($lx, $sx0)) * (min($uy, $sy0 + $square) - max($ly, $sy0))}]
      if {$overlap > 0} {
        if {[dict exists $areas $column,$row]} {
          set overlap [expr {$overlap + [dict get $areas $column,$row]}]
        }
        dict set areas $column,$row $overlap
      }
    }
  }
}

# sum standard cell and macro area in each square
set cells [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    add_box blocked [$inst getBBox] [$core xMin] [$core yMin] $square
  } else {
    add_box cells [$inst getBBox] [$core xMin] [$core yMin] $square
  }
}

# count the squares whose free area is over 70% filled
set over 0
set free_squares 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set sx1 [expr {min([$core xMax], [$core xMin] + ($column + 1) * $square)}]
    set sy1 [expr {min([$core yMax], [$core yMin] + ($row + 1) * $square)}]
    set size [expr {double($sx1 - [$core xMin] - $column * $square) * ($sy1 - [$core yMin] - $row * $square)}]
    set macro [expr {[dict exists $blocked $column,$row] ? [dict get $blocked $column,$row] : 0}]
    set free [expr {$size - $macro}]
    if {$free < 0.2 * $square * $square} {
      continue
    }
    incr free_squares
    set used [expr {[dict exists $cells $column,$row] ? [dict get $cells $column,$row] : 0}]
    if {$used / $free > 0.70} {
      incr over
    }
  }
}
utl::info FLW 902 "$over of $free_squares squares of 10 um over 70% cell area"
puts "FIGURE dense_squares $over"
exit
