# Trees for the scan enable and the core reset

# Rebuild both nets as trees by location before the resizer sees them. It
# strings such loads along buffer chains up to 18 deep, which miss setup by
# up to half a cycle.

set db [ord::get_db]
set block [ord::get_db_block]

# Group items (iterm or inst) by tile, at most a given count to a group,
# and return each group with its centre.
proc group_by_tile {items tile limit} {
  set tiles [dict create]
  foreach item $items {
    if {[catch {$item getInst} inst]} {
      set inst $item
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles [expr {$x / $tile}],[expr {$y / $tile}] [list $x $y $item]
  }
  set groups {}
  dict for {key members} $tiles {
    set members [lsort -integer -index 0 $members]
    for {set start 0} {$start < [llength $members]} {incr start $limit} {
      set chunk [lrange $members $start [expr {$start + $limit - 1}]]
      set x 0
      set y 0
      foreach member $chunk {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      lappend groups [list [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}] \
        [lmap member $chunk {lindex $member 2}]]
    }
  }
  return $groups
}

# Place a buffer for each group and move the group onto its output.
proc drive_groups {block groups master prefix} {
  set buffers {}
  set index 0
  foreach group $groups {
    lassign $group x y members
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    foreach member $members {
      if {[catch {$member getInst}]} {
        set member [$member findITerm A]
      }
      $member connect $net
    }
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# Tell whether an instance drives an output port, directly or through
# buffers.
proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$load_inst getMaster] getName]] && [drives_port $load_inst]} {
        return 1
      }
    }
  }
  return 0
}

# Collect the loads behind a net and the buffers in between, replace the
# buffers with a tree, and return the loads.
proc build_tree {root_net prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # start behind a single buffer on the root, such as a port buffer
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    foreach iterm [$first getITerms] {
      if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
      }
    }
  }

  # collect the sinks and the buffers in between
  set sinks {}
  set old_buffers {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend old_buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }

  # leave small nets to the resizer
  if {[llength $sinks] < 100} {
    return $sinks
  }

  # Keep the gates of output ports on the root, because their port budgets
  # leave no room for the tree's levels.
  set port_gates {}
  set tree_sinks {}
  foreach iterm $sinks {
    if {[drives_port [$iterm getInst]]} {
      lappend port_gates $iterm
    } else {
      lappend tree_sinks $iterm
    }
  }

  # remove the old buffers and their nets
  foreach inst $old_buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $tree_sinks {
    $iterm disconnect
  }
  foreach iterm $port_gates {
    $iterm disconnect
    $iterm connect $root_net
  }

  # Build leaves over 10 um tiles, middles over 40 um tiles and tops over a
  # quarter of the core height. The resizer adds repeaters on the top wires.
  set leaves [drive_groups $block [group_by_tile $tree_sinks [expr {10 * $dbu}] 24] \
    [$db findMaster BUFx4f_ASAP7_75t_L] ${prefix}_leaf]
  set middles [drive_groups $block [group_by_tile $leaves [expr {40 * $dbu}] 16] \
    [$db findMaster BUFx12f_ASAP7_75t_L] ${prefix}_middle]
  set quarter [expr {([[$block getCoreArea] dy] + 3) / 4}]
  set tops [drive_groups $block [group_by_tile $middles $quarter 64] \
    [$db findMaster BUFx16f_ASAP7_75t_L] ${prefix}_top]
  foreach buffer $tops {
    [$buffer findITerm A] connect $root_net
  }
  utl::info FLW 701 "$prefix tree: [llength $tree_sinks] loads, [llength $leaves] leaf, [llength $middles] middle and [llength $tops] top buffers, [llength $port_gates] port gates on the root, [llength $old_buffers] chain buffers removed"
  return $sinks
}

# build the scan enable tree
build_tree [[$block findBTerm scan_en] getNet] scan_enable

# build the core reset tree from the register behind the synchronizer
set reset_root ""
foreach inst [$block getInsts] {
  if {[string match {u_reset_sync.core_rst$*} [string map {\\ {}} [$inst getName]]]} {
    set reset_root [[$inst findITerm QN] getNet]
  }
}
if {$reset_root eq ""} {
  utl::error FLW 702 "core reset register u_reset_sync.core_rst not found"
}

# The synthesized inverter that makes the active-high reset drives most of
# the loads, so it gets a tree of its own.
set index 0
foreach iterm [build_tree $reset_root core_reset] {
  set inst [$iterm getInst]
  if {![string match INV* [[$inst getMaster] getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      build_tree [$output getNet] core_reset_inverted_$index
      incr index
    }
  }
}

# build the DMA data repeaters
# Each DMA data bit goes to the staging registers of all four bank pairs and
# to the list staging, so its net spans the bank field. The resizer drove
# each such net from one inverter, to staging pairs up to 135 um apart, and
# 46 pins missed the slew limit at SS in sign-off (run r11). Each net of a
# bit that reaches both bank rows gets one buffer for its loads in the
# north row and one for those in the south row, at the centre of its loads. The north and south rows mirror
# each other about the central channel, so a bit's loads in one row lie at
# about one height, and the buffers of the 256 bits spread along the rows.
set bank_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend bank_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set field_middle [expr {[tcl::mathop::+ {*}$bank_y] / [llength $bank_y]}]
set dma_bits 0
set dma_buffers 0
foreach inst [$block getInsts] {
  if {![string match {u_dma.input_data_q*} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set name [string map {\\ {} [ _ ] {} . _ $ _} [$inst getName]]

  # Follow the flop's output through the buffers and inverters that
  # synthesis put on it, to each net that carries its staging loads. The
  # next flop of the scan chain is left where it is.
  set pending [list [[$inst findITerm QN] getNet]]
  set index 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sides [dict create north {} south {}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
        continue
      }
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend sides [expr {$y > $field_middle ? "north" : "south"}] [list $x $y $iterm]
    }

    # split the loads at the middle of the bank field
    if {[llength [dict get $sides north]] == 0 || [llength [dict get $sides south]] == 0} {
      continue
    }
    dict for {side members} $sides {
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
        [lindex $member 2] disconnect
      }
      set group [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] \
        [lmap member $members {lindex $member 2}]]
      set buffer [drive_groups $block [list $group] [$db findMaster BUFx4f_ASAP7_75t_L] dma_${side}_${name}_$index]
      [$buffer findITerm A] connect $net
      incr dma_buffers
      incr index
    }
  }
  incr dma_bits
}
if {$dma_bits != 256} {
  utl::error FLW 703 "found $dma_bits DMA input data registers, expected 256"
}
utl::info FLW 704 "DMA data repeaters: $dma_buffers buffers on $dma_bits bits, split at y [format %.2f [expr {double($field_middle) / [$block getDbUnitsPerMicron]}]] um"
