# Nets wired over cells

# Return the names of the cells whose boxes, each given as {rect name},
# overlap a rectangle.
proc eco_overlaps {boxes x0 y0 x1 y1} {
  set hits {}
  foreach entry $boxes {
    lassign $entry rect name
    lassign $rect a0 b0 a1 b1
    if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
      lappend hits $name
    }
  }
  return $hits
}

# Return the signal nets, other than those in the dict skip, that have a
# wire on M1 or M2, or a cut from M1 or M2, over one of the cells.
proc nets_over_cells {cells skip} {
  return [lsort -unique [concat {*}[dict values [nets_over_each_cell $cells $skip]]]]
}

# Return a dict of each cell's name to the signal nets, other than those in
# the dict skip, that have a wire on M1 or M2, or a cut from M1 or M2, over
# it. Cells with no such net are left out.
proc nets_over_each_cell {cells skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set margin [expr {$dbu / 20}]

  # bin the cells' boxes, widened by 50 nm
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $rect 0] / $bin}]} {$x <= [lindex $rect 2] / $bin} {incr x} {
      for {set y [expr {[lindex $rect 1] / $bin}]} {$y <= [lindex $rect 3] / $bin} {incr y} {
        dict lappend boxes "$x $y" [list $rect [$inst getName]]
      }
    }
  }

  set found [dict create]
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }

    # bins of the pins' box, widened for detours
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {![llength $pins]} {
      continue
    }
    set x0 ""
    foreach pin $pins {
      set box [$pin getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    set near {}
    for {set x [expr {($x0 - $bin / 2) / $bin}]} {$x <= ($x1 + $bin / 2) / $bin} {incr x} {
      for {set y [expr {($y0 - $bin / 2) / $bin}]} {$y <= ($y1 + $bin / 2) / $bin} {incr y} {
        if {[dict exists $boxes "$x $y"]} {
          lappend near {*}[dict get $boxes "$x $y"]
        }
      }
    }
    if {![llength $near]} {
      continue
    }

    # look for shapes on M1 or M2 over the cells
    odb::dbWirePathItr_begin $walker $wire
    set hits [dict create]
    while {[odb::dbWirePathItr_getNextPath $walker $path]} {
      while {[odb::dbWirePathItr_getNextShape $walker $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        foreach name [eco_overlaps $near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          dict set hits $name 1
        }
      }
    }
    foreach name [dict keys $hits] {
      dict lappend found $name [$net getName]
    }
  }
  return $found
}
