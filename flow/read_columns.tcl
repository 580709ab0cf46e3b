# Bank read register columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_gap [expr {int(2.4 * $dbu)}]

# note the rows and the cells already placed in them (taps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set ::qmux_row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::qmux_row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the index of the row whose bottom lies nearest a height.
proc nearest_row {rows y} {
  set best 0
  set distance ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set gap [expr {abs([lindex $rows $index 0] - $y)}]
    if {$distance eq "" || $gap < $distance} {
      set best $index
      set distance $gap
    }
  }
  return $best
}

# Place a cell in a row at or beyond x, stepping away from the macro past
# other cells; return 1 on success.
proc place_in_row {inst row x direction} {
  lassign $row y row_x0 row_x1 orient site
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
  if {$direction < 0} {
    set x [expr {$x - $width}]
  }
  for {set step 0} {$step < 40} {incr step} {
    if {$x < $row_x0 || $x + $width > $row_x1} {
      return 0
    }
    set clear 1
    if {[dict exists $::qmux_row_cells $y]} {
      foreach span [dict get $::qmux_row_cells $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend ::qmux_row_cells $y [list $x [expr {$x + $width}]]
      return 1
    }
    set x [expr {$x + $direction * $site}]
  }
  return 0
}

# place each bank's read registers beside its read pins
# One register per pin at the pin's height, in a column in the pair channel.
# Left to the placer, they followed the crossbar: in run r16 every bank's
# registers, the south row's too, sat 140 to 240 um up the die, so the read
# data crossed the bank field before its register and the branch below each
# read gate spread over 100 um. They are held while the placer runs and
# released after it (flow/post_global_place.tcl).
set placed 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set count 0
  foreach pin [$macro getITerms] {
    if {![string match "rd_out*" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set registers [lmap load [[$pin getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} { $load getInst } else { continue }
    }]
    if {[llength $registers] != 1} {
      utl::error FLW 871 "[$macro getName]/[[$pin getMTerm] getName] drives [llength $registers] register inputs, expected one"
    }
    set pin_box [$pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_height / 2}]
    if {[$pin_box xMin] > $centre_x} {
      set x [expr {[$box xMax] + $column_gap}]
      set direction 1
    } else {
      set x [expr {[$box xMin] - $column_gap}]
      set direction -1
    }
    set first [nearest_row $rows $pin_y]
    set done 0
    foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
      set index [expr {$first + $offset}]
      if {$index >= 0 && $index < [llength $rows]
          && [place_in_row [lindex $registers 0] [lindex $rows $index] $x $direction]} {
        set done 1
        break
      }
    }
    if {!$done} {
      utl::error FLW 872 "no room for the read register of [$macro getName]/[[$pin getMTerm] getName]"
    }
    incr count
  }
  if {$count != 128} {
    utl::error FLW 873 "[$macro getName]: $count read registers placed, expected 128"
  }
  incr placed $count
}
utl::info FLW 874 "placed $placed bank read registers in columns beside their macros"
