# Spare cell groups

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set group_cells {
  inv_a   INVx1_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
  nand2   NAND2x1_ASAP7_75t_L
  nor2    NOR2x1_ASAP7_75t_L
  aoi21   AOI21x1_ASAP7_75t_L
  xor2    XOR2x1_ASAP7_75t_L
  ao22    AO22x1_ASAP7_75t_L
  inv_b   INVx1_ASAP7_75t_L
  flop_a  SDFHx1_ASAP7_75t_L
  flop_b  SDFHx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_pin L

# measure one group and the standard cells
set group_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight]}]
set group_width [$tie_master getWidth]
foreach {role master_name} $group_cells {
  set master [$db findMaster $master_name]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight]}]
  incr group_width [$master getWidth]
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Derive the group count for a 3.1% share of the standard-cell area, spares
# included, which leaves a margin over the 3% that the specification asks.
set share 0.031
set groups_needed [expr {int(ceil($share * $cell_area / ((1 - $share) * $group_area)))}]

# collect the special sites: two in each pair channel, one at each walker's
# credit counter and one at the register file
set sites {}
set banks {}
foreach inst $macros {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index [$inst getBBox]
  }
}
foreach pair {0 1 2 3} {
  set west [dict get $banks [expr {2 * $pair}]]
  set east [dict get $banks [expr {2 * $pair + 1}]]
  set x [expr {([$west xMax] + [$east xMin]) / 2}]
  foreach fraction {0.33 0.67} {
    lappend sites [list $x [expr {int([$west yMin] + $fraction * [$west getDY])}]]
  }
}

# Names keep the escaped brackets of the netlist, so compare without them.
proc centroid {block prefix} {
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 501 "no instance name starts with $prefix"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_walker\.credits_q} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend sites [centroid $block "g_lane\[$lane\].u_walker.credits_q"]
}
lappend sites [centroid $block u_regs.]

# Lay a square grid over the core, finer than 15 um when the count needs it,
# and drop the points that fall on a macro or its halo.
set halo [expr {int(1.5 * $dbu)}]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst $macros {
  set free_area [expr {$free_area - double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
}
set pitch [expr {min(15.0 * $dbu, sqrt($free_area / max(1, $groups_needed - [llength $sites])))}]
while 1 {
  set grid {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      set blocked 0
      foreach inst $macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend grid [list [expr {int($x)}] [expr {int($y)}]]
      }
    }
  }
  if {[llength $grid] + [llength $sites] >= $groups_needed} {
    break
  }
  set pitch [expr {$pitch * 0.97}]
}
set sites [concat $grid $sites]
set grid_count [llength $sites]

# Add a group at every flop that no group reaches within 20 um. That covers
# the narrow channels between macros, which the grid misses, and leaves 5 um
# for legalization.
set reach [expr {20 * $dbu}]
set bucket $reach
set buckets [dict create]
foreach site $sites {
  lassign $site x y
  dict lappend buckets [expr {$x / $bucket}],[expr {$y / $bucket}] $site
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set fx [expr {([$box xMin] + [$box xMax]) / 2}]
  set fy [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {$fx / $bucket}]
  set row [expr {$fy / $bucket}]
  set covered 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach site [dict get $buckets $key] {
        if {abs([lindex $site 0] - $fx) + abs([lindex $site 1] - $fy) <= $reach} {
          set covered 1
          break
        }
      }
      if {$covered} {
        break
      }
    }
    if {$covered} {
      break
    }
  }
  if {!$covered} {
    lappend sites [list $fx $fy]
    dict lappend buckets $column,$row [list $fx $fy]
  }
}
utl::info FLW 502 "[llength $sites] spare groups: $grid_count on a [format %.2f [expr {$pitch / $dbu}]] um grid and at the special sites, [expr {[llength $sites] - $grid_count}] at uncovered flops"

# create the groups, inputs tied low, flops on the free core clock
set clock_net [$block findNet core_clk]
set scan_enable [$block findNet scan_en]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_area 0.0
set index 0
foreach site $sites {
  lassign $site x y
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {max([$core xMin], min([$core xMax] - $group_width, $x - $group_width / 2))}]

  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_tie_lo]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells spare_${index}_tie]
  incr x [$tie_master getWidth]

  foreach {role master_name} $group_cells {
    set master [$db findMaster $master_name]
    set name spare_${index}_$role
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        default { $iterm connect $tie_net }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]

    # A dont_touch flop stops the clock tree builder, so only gates are held.
    if {![string match flop* $role]} {
      set_dont_touch [get_cells $name]
    }
  }
  set spare_area [expr {$spare_area + double([$tie_master getWidth]) * [$tie_master getHeight]}]
  incr index
}

set total_area [expr {$cell_area + $spare_area}]
utl::info FLW 503 [format "spare area %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" \
  [expr {$spare_area / $dbu / $dbu}] [expr {$total_area / $dbu / $dbu}] [expr {100 * $spare_area / $total_area}]]
