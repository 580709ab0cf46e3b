# Macro clock branch and timing repair

set block [ord::get_db_block]

# Make a clock buffer at a place, driven from a net, and return its output net.
proc clock_buffer {name master_name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Return the centre of a pin's shapes.
proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# find where the clock tree first fans out
# Follow the clock port through single buffers to the first net with more
# than one load, and start the macro branch there, ahead of every buffer
# level of the register tree.
set root_net [[$block findBTerm core_clk] getNet]
while {1} {
  set loads [lmap iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  if {[llength $loads] != 1} {
    break
  }
  set next_net [[[lindex $loads 0] getInst] findITerm Y]
  if {$next_net eq "NULL" || [$next_net getNet] eq "NULL"} {
    break
  }
  set next_net [$next_net getNet]
  if {[llength [$next_net getITerms]] > 2} {
    break
  }
  set root_net $next_net
}
utl::info FLW 823 "macro clock branch starts on [$root_net getName]"

# The bank rows lie on either side of the central channel, whose middle is
# the mean height of the banks.
set bank_middle 0
set bank_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set bank_middle [expr {$bank_middle + ([$box yMin] + [$box yMax]) / 2.0}]
    incr bank_count
  }
}
set bank_middle [expr {$bank_middle / $bank_count}]

# group the macro clock pins by bank row
set rows [dict create north {} south {}]
foreach name $::qmux_macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [pin_centre $pin] x y
  dict lappend rows [expr {$y > $bank_middle ? "north" : "south"}] [list $pin $x $y]
}

dict for {row pins} $rows {
  if {[llength $pins] != 5} {
    utl::error FLW 820 "the $row bank row has [llength $pins] macro clock pins, expected 5"
  }
}

# give each row a buffer at the centre of its pins, and each macro its own
# The branch uses the register tree's buffer throughout, so that its delay
# follows the register tree's across corners. The macro clock pins load
# 25 fF each, so a buffer beside each pin keeps the row wire light.
set count 0
dict for {row pins} $rows {
  set x 0
  set y 0
  foreach entry $pins {
    incr x [lindex $entry 1]
    incr y [lindex $entry 2]
  }
  set row_net [clock_buffer macro_clock_$row BUFx12f_ASAP7_75t_L $root_net \
    [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  foreach entry $pins {
    lassign $entry pin x y
    $pin connect [clock_buffer macro_clock_$count BUFx12f_ASAP7_75t_L $row_net $x $y]
    incr count
  }
}
utl::info FLW 821 "macro clock tree drives $count macro clock pins"

# hang each bank's read gate on its macro's clock buffer
# On the register tree, the read registers behind the gates were clocked up
# to 359 ps after their macro at SS and 243 ps at FF (run r15, global
# route), more than the macro's clock-to-output, so every read data bit took
# delay cells for hold. On the macro's own buffer, the gate and the branch
# below it follow the macro's clock. The gate's enable, a flop one cycle
# ahead or the core reset, keeps over 200 ps of slack for the earlier edge
# (run r17, global route).
set read_gates 0
set read_gate_insts {}
foreach name $::qmux_macro_clocks {
  if {![string match "*u_bank.u_sram.u_sram" $name]} {
    continue
  }
  set gate [$block findInst [string map {u_sram.u_sram u_read_gate.gate} $name]]
  if {$gate eq "NULL"} {
    utl::error FLW 833 "no read gate found for $name"
  }
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [[[$block findInst $name] findITerm clk] getNet]
  lappend read_gate_insts $gate
  incr read_gates
}
if {$read_gates != 8} {
  utl::error FLW 833 "$read_gates bank read gates moved to the macro clock branch, expected 8"
}
utl::info FLW 834 "moved $read_gates bank read gates to their macro clock buffers"

# rebuild the branch below each read gate with one level of buffers
# The tree builder gave each read gate's branch as many buffer levels as the
# register tree (-balance_levels), 32 or 33 buffers, which left the read
# registers up to 201 ps after their macro at SS with the gates on the macro
# branch (run r16, after the tree). The registers stand in a column beside
# the macro (flow/read_columns.tcl), so each gate moves to the column's
# middle and drives its registers through one buffer per 32 of them.
set read_branch_size 32

# Tell whether a cell drives nothing, as the tree builder's dummy loads do.
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

foreach gate $read_gate_insts {
  set gate_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set old_buffers {}
  set pending [list $gate_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lassign [pin_centre $iterm] x y
        lappend sinks [list $iterm $x $y]
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[dummy_load $inst]} {
        # a dummy load of the tree builder, which balanced this branch
        lappend old_buffers $inst
      } else {
        utl::error FLW 836 "unexpected [[$inst getMaster] getName] [$inst getName] below [$gate getName]"
      }
    }
  }
  if {[llength $sinks] != 128} {
    utl::error FLW 837 "[$gate getName] clocks [llength $sinks] registers, expected its bank's 128 read registers"
  }
  set sinks [lsort -integer -index 2 $sinks]

  # move the gate to the middle of its registers
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  set groups [expr {([llength $sinks] + $read_branch_size - 1) / $read_branch_size}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $read_branch_size}] [expr {($group + 1) * $read_branch_size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set buffer_name "[string map {.gate {}} [$gate getName]]_branch_$group"
    set branch_net [clock_buffer $buffer_name BUFx12f_ASAP7_75t_L $gate_net \
      [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    foreach member $members {
      set sink [lindex $member 0]
      $sink disconnect
      $sink connect $branch_net
    }
  }
  set old_nets {}
  foreach buffer $old_buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 835 "[$gate getName]: [llength $sinks] registers on $groups buffers, [llength $old_buffers] tree buffers removed"
}

# reorder the chains along the leaves of the tree
source [file join [file dirname [info script]] scan_reorder.tcl]

# read the constraints again with propagated clocks
set ::clock_tree_built 1
source $::env(QMUX_FLOW_SDC)
source $::env(QMUX_SCAN_SDC)

# time scan_en setup at the shift period
# scan_en changes only while both clocks run at 10 ns. At 40% of 943 ps it
# cannot cross the die behind its tree (up to 150 ps short after the tree),
# and the repair would spend its passes there. Hold keeps the clock relation.
set shift_period 10000
set_max_delay $shift_period -from [get_ports scan_en]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_en] -to [all_registers -clock cfg_clk]
estimate_parasitics -placement

# delay the macro branch to the advance that R7 needs
# The macros must be clocked at least 60 ps ahead of their issue registers
# at FF (design review R7). Hung on the root, the branch was 113.5 ps ahead
# at FF (run r11), and the bank read registers, which sit behind their read
# gates, were clocked about 257 ps after the macros at SS (run r10), which
# cost delay cells on every read data bit. Trunk buffers go in ahead of the
# row buffers, in the central channel, while the least advance at FF stays
# at 75 ps or more on the flow's estimate. A buffer that would take it
# below 75 ps is taken out again, so that 15 ps stay for the difference
# between the estimate and the extraction.
source [file join [file dirname [info script]] clock_advance.tcl]
set advance_floor 75.0
set north_row [$block findInst macro_clock_north]
set south_row [$block findInst macro_clock_south]
lassign [$north_row getLocation] north_x north_y
lassign [$south_row getLocation] south_x south_y
set trunk_x [expr {($north_x + $south_x) / 2}]
set trunk_y [expr {($north_y + $south_y) / 2}]
set trunk_net $root_net
lassign [macro_advance BC] advance macro
utl::info FLW 825 "macro clock advance at FF [format %.1f $advance] ps at $macro, no trunk buffer"
if {$advance < 60.0} {
  utl::error FLW 826 "macro clock advance at FF is [format %.1f $advance] ps with no trunk buffer, under the 60 ps that R7 needs"
}
set trunk 0
while {$trunk < 12} {
  set buffer_net [clock_buffer macro_clock_trunk_$trunk BUFx12f_ASAP7_75t_L $trunk_net $trunk_x $trunk_y]
  [$north_row findITerm A] connect $buffer_net
  [$south_row findITerm A] connect $buffer_net
  estimate_parasitics -placement
  lassign [macro_advance BC] next_advance next_macro
  if {$next_advance < $advance_floor} {
    # take the last buffer out again
    [$north_row findITerm A] connect $trunk_net
    [$south_row findITerm A] connect $trunk_net
    set buffer [$block findInst macro_clock_trunk_$trunk]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    estimate_parasitics -placement
    break
  }
  set trunk_net $buffer_net
  set advance $next_advance
  set macro $next_macro
  incr trunk
  utl::info FLW 825 "macro clock advance at FF [format %.1f $advance] ps at $macro, $trunk trunk buffers"
}
utl::info FLW 829 "macro clock branch with $trunk trunk buffers, advance at FF [format %.1f $advance] ps"
lassign [macro_advance WC] slow_advance macro
utl::info FLW 827 "macro clock advance at SS [format %.1f $slow_advance] ps at $macro"
lassign [read_lead WC] lead macro
utl::info FLW 828 "read registers clocked up to [format %.1f $lead] ps after $macro at SS"

# keep the tree's cells near the stacks of their rails
source [file join [file dirname [info script]] rail_ends.tcl]

# repair setup, then hold
repair_timing_helper -setup
# The delay cells are barred by the platform's *xp* pattern. Hold repair
# alone may use the LVT ones: on the same database it then put in 2,705
# HB4xp67 cells where it had needed 4,733 BUFx2, for less area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report hold on the macro inputs at both corners
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set report $::env(REPORTS_DIR)/qmux_4_cts_macro_hold.txt
foreach corner {BC WC} {
  report_checks -path_delay min -corner $corner -to $macros -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay min -corner $corner -to $macros -format full_clock_expanded >> $report
}
set summary [open $report a]
foreach {corner delay} {WC max BC min} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $delay]
  puts $summary [format "%s %s worst slack %.1f ps" $corner $delay [sta::time_sta_ui $slack]]
}
close $summary
utl::info FLW 822 "macro input hold in $report"
