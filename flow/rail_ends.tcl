# Keep the clock tree's cells near the stacks of their rails
#
# A cell row that ends at a macro's halo holds rails that are fed only from
# the stacks on one side of the row's end. In a full row each point has a
# stack of each net within 2.7 um on both sides, which gives it the same
# resistance as a rail end 1.35 um beyond its last stack. The clock tree's
# cells switch every cycle and draw the most current, and the worst VSS drop
# of the block stood at such rail ends: 2.26% at a dummy load of the tree
# (run r21) and 2.06% at the level-4 buffer beside it (run r24), both
# 3.8 um past the last VSS stack of their row, in the list channel.
#
# Every cell that drives a clock net, or hangs on one and drives nothing
# (the tree builder's dummy loads), and whose centre lies more than
# rail_end_reach past the last stack of either supply net in its row, moves
# along its row to within that reach. The stacks are where the M9 straps of the net cross the row. The
# caller legalizes the moved cells.

set ::rail_end_reach 1.35

proc rail_end_straps {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 951 "no supply net $net_name"
  }
  set xs {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  if {[llength $xs] == 0} {
    utl::error FLW 952 "no vertical M9 straps on $net_name"
  }
  return $xs
}

proc rail_end_clock_cell {inst} {
  set drives_clock 0
  set drives_any 0
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set drives_any 1
    }
    if {[$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  return [expr {$drives_clock || ($on_clock && !$drives_any)}]
}

proc rail_end_move {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($::rail_end_reach * $dbu)}]
  set straps [dict create]
  foreach net_name {VDD VSS} {
    dict set straps $net_name [rail_end_straps $block $net_name]
  }
  # rows by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set moved 0
  set checked 0
  set worst_before 0
  set worst_after 0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$inst isFixed] || [$master getType] ne "CORE"} {
      continue
    }
    if {![rail_end_clock_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    set ylo [$box yMin]
    if {![dict exists $rows $ylo]} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {[$box getDX] / 2}]
    set segment ""
    foreach span [dict get $rows $ylo] {
      lassign $span xlo xhi
      if {$centre >= $xlo && $centre <= $xhi} {
        set segment $span
        break
      }
    }
    if {$segment eq ""} {
      continue
    }
    lassign $segment xlo xhi
    incr checked
    # the interval in which the centre is within reach of a stack of each net
    set lo $xlo
    set hi $xhi
    set distance 0
    foreach net_name {VDD VSS} {
      set inside {}
      foreach x [dict get $straps $net_name] {
        if {$x >= $xlo && $x <= $xhi} {
          lappend inside $x
        }
      }
      if {[llength $inside] == 0} {
        utl::warn FLW 953 "[$inst getName]: no $net_name stack in its row from [expr {double($xlo) / $dbu}] to [expr {double($xhi) / $dbu}] um"
        set lo $centre
        set hi $centre
        break
      }
      set first [lindex $inside 0]
      set last [lindex $inside end]
      set lo [expr {max($lo, $first - $reach)}]
      set hi [expr {min($hi, $last + $reach)}]
      set distance [expr {max($distance, $first - $centre, $centre - $last)}]
    }
    if {$distance > $worst_before} {
      set worst_before $distance
      set worst_cell [$inst getName]
    }
    if {$centre >= $lo && $centre <= $hi} {
      continue
    }
    if {$lo > $hi} {
      set target [expr {($lo + $hi) / 2}]
    } elseif {$centre < $lo} {
      set target $lo
    } else {
      set target $hi
    }
    set target [expr {max($xlo + $half, min($xhi - $half, $target))}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $target - $centre}] $y
    incr moved
  }
  if {$checked == 0} {
    utl::error FLW 955 "rail ends: no cell of the clock tree stands in a row"
  }
  utl::info FLW 954 [format "rail ends: %d of %d clock cells moved; the farthest was %.2f um past its row's last stack (%s)" \
    $moved $checked [expr {double($worst_before) / $dbu}] $worst_cell]
}

rail_end_move
