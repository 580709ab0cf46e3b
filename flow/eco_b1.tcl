# B1 metal-only ECO

source $::env(SCRIPTS_DIR)/util.tcl
set started [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
set edited $::env(OBJECTS_DIR)/eco_b1_edited
set nets_listing $::env(REPORTS_DIR)/eco_b1_nets.txt

# sign-off's parasitics of the base, for the flow's corners
source [file join $flow_dir eco_timing.tcl]
set spef_names [signoff_spef_names $::env(ECO_B1_CORNERS) $::env(ECO_B1_PARASITICS) $::env(ECO_B1_BASE_DB)]

# edit the base's final database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_B1_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 901 "B1 ECO on $::env(ECO_B1_BASE_DB): [llength [$block getInsts]] instances"

# note every instance's master, place and orientation
proc placements {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [placements]

# index the instances by their names without escapes
set inst_names {}
set inst_list {}
foreach inst [$block getInsts] {
  lappend inst_names [string map {\\ {}} [$inst getName]]
  lappend inst_list $inst
}

proc find_insts {pattern} {
  set found {}
  foreach index [lsearch -all -regexp $::inst_names $pattern] {
    lappend found [lindex $::inst_list $index]
  }
  return $found
}

proc find_inst {pattern} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 902 "[llength $found] instances match '$pattern', expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 903 "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc microns {inst} {
  return [lmap value [centre $inst] {format %.2f [expr {double($value) / $::dbu}]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set iterm [driver $net]
  return [expr {$iterm ne "NULL" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]}]
}

# Follow a clock pin up through buffers to its port. A clock gate or any
# other cell on the way makes the leaf "gated".
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "undriven"
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return "undriven"
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
      return "gated"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "too deep"
}

# collect the free spares
# A spare gate is free while every input hangs on a tie cell and its output
# drives nothing. A spare flop is free while its D is on a tie; its clock,
# scan enable and scan chain stay as they are.
set spares {}
foreach index [lsearch -all -regexp $inst_names {^spare_\d+_}] {
  set inst [lindex $inst_list $index]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  set flop [expr {[$inst findITerm CLK] ne "NULL"}]
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {!$flop && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set free 0
      }
    } elseif {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![is_tie $net]} {
      set free 0
    }
  }
  if {$free} {
    lappend spares $inst
  }
}
utl::info FLW 904 "[llength $spares] free spare cells"

# weigh each free spare by the nets wired over it
# A clock net over a spare costs ECO_B1_CLOCK_PENALTY instead, since the
# spare's use would route that net again: in the first respin of run r27,
# ten clock leaf nets were rerouted so. A net of more than ECO_B1_MAX_PINS
# pins costs ECO_B1_LARGE_PENALTY: r27's rerouted nets of 30 to 98 pins took
# part in most of the faults between rerouted and held wires, up to seven
# each. The spare groups' own tie nets, which the used spares leave in any
# case, cost as other nets. Keeping such spares for last, as the nets with
# little slack, left 1,707 of 2,620 spares for last and took lane 2's gates
# up to 57 um from their registers.
# A used spare's pins take new wires, so each net wired over it on M1 or M2
# is routed again (see below). In run r25's respin one such net was the
# output of a lane-2 packer register that met setup by 8.4 ps, and its new
# route cost 13 ps. A spare is therefore chosen by its distance plus a
# penalty for each net over it, and one under a net with little slack in
# the base's sign-off timing is taken only where no other spare is left.
source [file join $flow_dir eco_neighbours.tcl]
read_signoff_timing $::env(ECO_B1_PARASITICS) $spef_names
set over_spares [nets_over_each_cell $spares {}]

# Return the worst setup and hold slack (ps, at any corner) over the pins of
# a net; a pin that no path reaches counts as 1e9.
proc net_slacks {net} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 929 "the timer has no pin $pin_name"
    }
    foreach {kind value} [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]] {
      if {[string is double -strict $value]} {
        set $kind [expr {min([set $kind], $value)}]
      }
    }
  }
  return [list $setup $hold]
}
# the penalty counts as that many um of output wire
set net_penalty [expr {round($::env(ECO_B1_NET_PENALTY) * $::env(ECO_B1_OUTPUT_WEIGHT) * $dbu)}]
set clock_penalty [expr {round($::env(ECO_B1_CLOCK_PENALTY) * $::env(ECO_B1_OUTPUT_WEIGHT) * $dbu)}]
set large_penalty [expr {round($::env(ECO_B1_LARGE_PENALTY) * $::env(ECO_B1_OUTPUT_WEIGHT) * $dbu)}]
set setup_guard $::env(ECO_B1_SETUP_GUARD)
set hold_guard $::env(ECO_B1_HOLD_GUARD)
set net_slacks [dict create]
set spare_costs [dict create]
set spare_critical [dict create]
dict for {name nets} $over_spares {
  set critical {}
  set cost 0
  foreach net_name $nets {
    if {![dict exists $net_slacks $net_name]} {
      dict set net_slacks $net_name [net_slacks [$block findNet $net_name]]
    }
    lassign [dict get $net_slacks $net_name] setup hold
    set net [$block findNet $net_name]
    if {$setup < $setup_guard || $hold < $hold_guard} {
      lappend critical $net_name
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr cost $clock_penalty
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::env(ECO_B1_MAX_PINS) && ![is_tie $net]} {
      incr cost $large_penalty
    } else {
      incr cost $net_penalty
    }
  }
  dict set spare_costs $name $cost
  if {[llength $critical]} {
    dict set spare_critical $name $critical
  }
}
utl::info FLW 927 "[dict size $over_spares] free spares with nets over them, [dict size $spare_critical] under a net\
  with less than $::env(ECO_B1_SETUP_GUARD) ps of setup or $::env(ECO_B1_HOLD_GUARD) ps of hold slack"

# Return a free spare's cost for a gate whose output goes to a point and
# whose inputs are a list of nets: {critical distance}, to be compared in
# that order. The distance, in database units, weighs the wire that the
# gate adds: from the spare to the point, ECO_B1_OUTPUT_WEIGHT times, and to
# the driver of each input net once, plus the penalty of the nets over the
# spare. A spare gate is an x1 cell, so the wire that it drives costs more
# than the wire into it, which a buffer or a driver of the base drives; with
# the inputs weighed alike, a request flag's gate in lane 1 went beside the
# compare and would have driven 64 um to its flop. Run r26 took the point
# alone, and change A's gate at lane 2's request flag landed 6 um beyond the
# flop, away from both of its inputs.
proc spare_cost {inst x y {inputs {}}} {
  set name [$inst getName]
  lassign [centre $inst] inst_x inst_y
  set distance [expr {$::env(ECO_B1_OUTPUT_WEIGHT) * (abs($inst_x - $x) + abs($inst_y - $y))}]
  foreach net $inputs {
    set source [driver $net]
    if {$source ne "NULL"} {
      lassign [centre [$source getInst]] source_x source_y
      incr distance [expr {abs($inst_x - $source_x) + abs($inst_y - $source_y)}]
    }
  }
  if {[dict exists $::spare_costs $name]} {
    incr distance [dict get $::spare_costs $name]
  }
  return [list [dict exists $::spare_critical $name] $distance]
}

proc cost_below {cost best} {
  lassign $cost critical distance
  lassign $best best_critical best_distance
  return [expr {$critical < $best_critical || ($critical == $best_critical && $distance < $best_distance)}]
}

# Each function lists the spare masters that give it, with the pins to use.
# The other inputs stay on the tie, which is low.
set functions {
  inv   {INVx1_ASAP7_75t_L {A}}
  buf   {BUFx2_ASAP7_75t_L {A}}
  nand2 {NAND2x1_ASAP7_75t_L {A B} AOI21x1_ASAP7_75t_L {A1 A2}}
  nor2  {NOR2x1_ASAP7_75t_L {A B}}
  and2  {AO22x1_ASAP7_75t_L {A1 A2}}
  aoi21 {AOI21x1_ASAP7_75t_L {A1 A2 B}}
  ao22  {AO22x1_ASAP7_75t_L {A1 A2 B1 B2}}
}
set used [dict create]
set touched [dict create]

# Connect a pin to a net, and note both nets as touched. The spare gates
# and some nets are marked dont_touch, which blocks the connection, so the
# mark is lifted for the edit and put back.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $net_held
}

# Say when a chosen spare lies under a net with little slack.
proc spare_warn {inst} {
  set name [$inst getName]
  if {[dict exists $::spare_critical $name]} {
    utl::warn FLW 928 "$name lies under nets with little slack, and no other spare was left:\
      [dict get $::spare_critical $name]"
  }
}

# Take the free spare of least cost for a gate that gives a function, with
# its output going to a point and inputs from a list of nets, and mark it
# used; return it.
proc spare_pick {change function x y inputs} {
  set choices [dict get $::functions $function]
  set best ""
  set best_cost {}
  foreach inst $::spares {
    set master [[$inst getMaster] getName]
    if {![dict exists $choices $master] || [dict exists $::used [$inst getName]]} {
      continue
    }
    set cost [spare_cost $inst $x $y $inputs]
    if {$best eq "" || [cost_below $cost $best_cost]} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 905 "no free spare left for $function"
  }
  spare_warn $best
  dict set ::used [$best getName] [list $change $function]
  return $best
}

# Wire a picked spare's inputs and drive a new net from it; return that net.
proc spare_wire {change function inst inputs name} {
  set choices [dict get $::functions $function]
  foreach pin [dict get $choices [[$inst getMaster] getName]] net $inputs {
    attach [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $::block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $iterm $output
    }
  }
  utl::info FLW 906 "$change: $function [$inst getName] at ([join [microns $inst] {, }]) um drives $name"
  return $output
}

# Take the free spare of least cost for a gate, wire it and return its
# output net.
proc spare_gate {change function x y inputs name} {
  return [spare_wire $change $function [spare_pick $change $function $x $y $inputs] $inputs $name]
}

# AND a list of literals with two-input gates, pairing them in turn so that
# the tree stays shallow. A literal is {net 1} when the net carries it and
# {net 0} when the net carries its complement; so is the result, whose
# polarity follows want where the last step allows either.
proc and_of {change x y literals want prefix} {
  set count 0
  while {[llength $literals] > 1} {
    set positive [lsearch -all -index 1 $literals 1]
    set negative [lsearch -all -index 1 $literals 0]
    if {[llength $negative] >= 2} {
      set pair [lrange $negative 0 1]
      set function nor2
      set polarity 1
    } elseif {[llength $positive] >= 2} {
      set pair [lrange $positive 0 1]
      set function nand2
      set polarity 0
    } else {
      set index [lindex [expr {$want ? $positive : $negative}] 0]
      lassign [lindex $literals $index] net polarity
      set net [spare_gate $change inv $x $y [list $net] ${prefix}_[incr count]]
      lset literals $index [list $net [expr {!$polarity}]]
      continue
    }
    set inputs [lmap index $pair {lindex $literals $index 0}]
    set net [spare_gate $change $function $x $y $inputs ${prefix}_[incr count]]
    set literals [lreplace $literals [lindex $pair 1] [lindex $pair 1]]
    set literals [lreplace $literals [lindex $pair 0] [lindex $pair 0]]
    lappend literals [list $net $polarity]
  }
  return [lindex $literals 0]
}

# Return a net that carries a literal (want 1) or its complement (want 0).
proc literal_net {change x y literal want name} {
  lassign $literal net polarity
  if {$polarity == $want} {
    return $net
  }
  return [spare_gate $change inv $x $y [list $net] $name]
}

# Collect the nets of the buffer and inverter tree below a net, each with
# its polarity (1 where it carries the root's complement) and its driver.
proc tree_nets {net} {
  set nets [list [list $net 0 [[driver $net] getInst]]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {$polarity ^ $flip}] $inst]
        lappend queue [list $output [expr {$polarity ^ $flip}]]
      }
    }
  }
  return $nets
}

# Pick the net of a tree with a polarity whose driver is nearest a point.
proc nearest_tree_net {nets polarity x y what} {
  set best ""
  set best_distance 0
  foreach entry $nets {
    lassign $entry net net_polarity inst
    if {$net_polarity != $polarity} {
      continue
    }
    lassign [centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "no net of the $what tree carries it in that polarity"
  }
  return $best
}

# start the incremental global route, which notes every net the edits touch
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Change A: stop issuing at three credits
# The D pins of a lane's credit register carry credits_next (or the reset
# value, which is not 3). Both request flags of the lane load their old D
# ANDed with credits_next != 3, which moves the stop threshold from 2 to 3:
#   low = next[0] & next[1], clear = !(next[2] | next[3])
#   flag_next = !((low & clear) | !old_D)    (one AOI21 at the flag)
# low and clear sit at the credit registers, the inverter of the old D and
# the AOI21 at each flag. Run r26's respin formed credits_next != 3 with a
# NAND at the credit registers and ANDed it at each flag with an AO22: the
# path from credits_next[2] then ran through four spare gates, and in
# run r27's first respin, with a buffer on the NAND's long wire, lane 2's
# bank_req_valid still missed setup by 21.0 ps at SS (NOR 39, NAND 50,
# buffer 55 and AO22 59 ps). The AOI21 takes out the NAND.
set lanes [lsort -integer -unique [lmap inst [find_insts {^g_lane\[\d+\]\.u_walker\.credits_q\[0\]}] {
  regexp {^g_lane\\?\[(\d+)} [$inst getName] -> lane
  set lane
}]]
if {![llength $lanes]} {
  utl::error FLW 907 "no lane credit registers found"
}
foreach lane $lanes {
  set prefix "^g_lane\\\[$lane\\\]\\.u_walker\\."
  set credits [lmap bit {0 1 2 3} {find_inst "${prefix}credits_q\\\[$bit\\\]"}]
  set next [lmap inst $credits {pin_net $inst D}]
  lassign [centroid $credits] x y
  set low [spare_gate A and2 $x $y [lrange $next 0 1] eco_b1_lane${lane}_credits_low]
  set clear [spare_gate A nor2 $x $y [lrange $next 2 3] eco_b1_lane${lane}_credits_high_clear]

  # A flag further than ECO_B1_REPEAT_UM from low or clear takes it through
  # a spare buffer beside its gate, one for both flags of the lane. In run
  # r26's respin one NAND drove lane 2's two flags over 15.7 fF, mostly the
  # wire to bank_req_valid 40 um away, at a 204 ps slew, and both flags
  # missed setup by up to 38.4 ps at SS.
  set flops {}
  foreach flag {bank_req_valid free_go_q} {
    lappend flops $flag [find_inst "${prefix}${flag}\\\$"]
  }
  set feeds [dict create]
  foreach net [list $low $clear] part {low clear} {
    lassign [centre [[driver $net] getInst]] source_x source_y
    set buffered ""
    foreach {flag flop} $flops {
      lassign [centre $flop] flop_x flop_y
      if {abs($flop_x - $source_x) + abs($flop_y - $source_y) > $::env(ECO_B1_REPEAT_UM) * $dbu} {
        if {$buffered eq ""} {
          set buffered [spare_gate A buf $source_x $source_y [list $net] eco_b1_lane${lane}_credits_${part}_far]
        }
        dict lappend feeds $flag $buffered
      } else {
        dict lappend feeds $flag $net
      }
    }
  }
  # The AOI21 is taken first, at its flop, weighing the wire from the old
  # D's driver as that of its third input, and then the inverter of the old
  # D at the AOI21. Run r30's respin took the inverter first with the flop
  # as its point: lane 2's bank_req_valid flop stands 31 um from its D
  # driver, the inverter landed 7 um beyond the flop and the AOI21 15 um
  # back towards the driver, so the old D ran about 98 um through two x1
  # gates, and the path missed setup by 27.0 ps at SS. On the same base the
  # edit now takes the same AOI21 and an inverter 13 um from it towards the
  # driver: about 54 um of wire.
  foreach {flag flop} $flops {
    set data [pin_net $flop D]
    lassign [centre $flop] flop_x flop_y
    set feed [dict get $feeds $flag]
    set gate [spare_pick A aoi21 $flop_x $flop_y [concat $feed [list $data]]]
    lassign [centre $gate] gate_x gate_y
    set data_n [spare_gate A inv $gate_x $gate_y [list $data] eco_b1_lane${lane}_${flag}_hold_n]
    set gated [spare_wire A aoi21 $gate [concat $feed [list $data_n]] eco_b1_lane${lane}_${flag}_next]
    attach [$flop findITerm D] $gated
  }
}

# Change B: sticky truncation flag in STATUS bit 2
# The flag is the free spare flop nearest the status registers that sits on
# an ungated core_clk leaf and in a scan chain. Its QN is !trunc.
#   next = !core_rst & (truncated_any | trunc & !(access & status & we & wdata[2]))
#   read_hold[2] loads its old D | (access & status & !bridge_core_rst & !core_rst & trunc)
# with access = request_sync & !ack_flag & bridge_core_ready, and core reset
# applied as the bridge does. Every term comes from a register output, so no net inside the
# decode is needed.
set status_word 2
set status_flops [find_insts {^u_regs\.(desc|dma)_error_status}]
set read_flop [find_inst {^u_cfg_bridge\.read_hold\[2\]}]
lassign [centroid [concat $status_flops $read_flop]] x y

set flag ""
set best_cost {}
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL" || [dict exists $used [$inst getName]]} {
    continue
  }
  set scan_input [[$inst findITerm SI] getNet]
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "core_clk" || $scan_input eq "NULL" || [is_tie $scan_input]} {
    continue
  }
  set cost [spare_cost $inst $x $y]
  if {$flag eq "" || [cost_below $cost $best_cost]} {
    set flag $inst
    set best_cost $cost
  }
}
if {$flag eq ""} {
  utl::error FLW 908 "no free spare flop on an ungated core_clk leaf and in a scan chain"
}
spare_warn $flag
dict set used [$flag getName] [list B flop]
utl::info FLW 909 "B: flop [$flag getName] at ([join [microns $flag] {, }]) um on clock leaf\
  [[pin_net $flag CLK] getName], scan input [[pin_net $flag SI] getName]"
lassign [centre $flag] x y
set flag_n [pin_net $flag QN]

# find the register outputs (QN is the complement of each)
proc register_n {pattern} {
  return [pin_net [find_inst $pattern] QN]
}
set request_n [register_n {^u_cfg_bridge\.request_chain\.q}]
set ack_n [register_n {^u_cfg_bridge\.ack_flag}]
set ready_n [register_n {^u_reset_sync\.bridge_core_ready}]
set write_n [register_n {^u_cfg_bridge\.reg_we}]
set wdata_n [register_n {^u_cfg_bridge\.reg_wdata\[2\]}]
set bridge_reset_n [register_n {^u_reset_sync\.bridge_core_chain\.q}]
set address {}
for {set bit 2} {$bit < 8} {incr bit} {
  set bit_n [register_n "^u_cfg_bridge\\.reg_addr\\\[$bit\\\]"]
  lappend address [list $bit_n [expr {!(($status_word >> ($bit - 2)) & 1)}]]
}
set truncated_registers [find_insts {^g_lane\[\d+\]\.u_walker\.truncated\$}]
if {[llength $truncated_registers] != [llength $lanes]} {
  utl::error FLW 910 "[llength $truncated_registers] truncated registers for [llength $lanes] lanes"
}

# Tap each lane's truncated output through a spare buffer beside its
# register. Wired straight to the flag's gates, lane 2's output also drove
# a long wire to them, and its path into the TRUNC counter missed setup by
# 76.2 ps at SS (run r18, B1 sign-off).
set truncated_n {}
foreach inst $truncated_registers {
  lassign [centre $inst] register_x register_y
  lappend truncated_n [spare_gate B buf $register_x $register_y [list [pin_net $inst QN]] \
    eco_b1_trunc_tap_[llength $truncated_n]]
}

# Take the core reset from the leaf of its tree nearest the flag, in each
# polarity, rather than from the register across the die.
set reset_tree [tree_nets [register_n {^u_reset_sync\.core_rst\$}]]
set reset_n [nearest_tree_net $reset_tree 0 $x $y "core reset"]
set reset [nearest_tree_net $reset_tree 1 $x $y "core reset"]
utl::info FLW 911 "B: core reset from [$reset getName], its complement from [$reset_n getName]"

# decode a status access of the bridge
set access [and_of B $x $y [concat [list [list $request_n 0] [list $ack_n 1] [list $ready_n 0]] $address] 1 eco_b1_status_access]
set access [literal_net B $x $y $access 1 eco_b1_status_access]
set write [spare_gate B nor2 $x $y [list $write_n $wdata_n] eco_b1_status_clear_bit]

# hold the flag until a clearing write, and set it on any truncation
set kept [spare_gate B aoi21 $x $y [list $access $write $flag_n] eco_b1_trunc_kept]
set none [and_of B $x $y [lmap net $truncated_n {list $net 1}] 0 eco_b1_trunc_none]
set truncated [literal_net B $x $y $none 0 eco_b1_trunc_any]
set hold_n [spare_gate B nor2 $x $y [list $truncated $kept] eco_b1_trunc_hold_n]
set next [spare_gate B nor2 $x $y [list $reset $hold_n] eco_b1_trunc_next]
attach [$flag findITerm D] $next

# add the flag to the read data of STATUS
set read_data [pin_net $read_flop D]
set shown [and_of B $x $y [list [list $bridge_reset_n 1] [list $reset_n 1] [list $flag_n 0]] 1 eco_b1_trunc_shown]
set shown [literal_net B $x $y $shown 1 eco_b1_trunc_shown]
lassign [centre $read_flop] x y
set read_next [spare_gate B ao22 $x $y [list $access $shown $read_data $read_data] eco_b1_read_hold_2_next]
attach [$read_flop findITerm D] $read_next

# count and list the spares of each change
set counts [dict create A 0 B 0]
set listing [open $::env(REPORTS_DIR)/eco_b1_spares.txt w]
puts $listing "# change function instance master x_um y_um, written by flow/eco_b1.tcl on $::env(ECO_B1_BASE_DB)"
dict for {name entry} $used {
  lassign $entry change function
  dict incr counts $change
  set inst [$block findInst $name]
  puts $listing "$change $function [string map {\\ {}} $name] [[$inst getMaster] getName] [join [microns $inst]]"
}
close $listing
dict for {change count} $counts {
  utl::info FLW 912 "change $change uses $count spare cells"
  if {$count > 30} {
    utl::error FLW 913 "change $change uses $count spare cells, more than 30"
  }
}

# Connect the used spares' supply pins that are on no net. global_connect
# skips cells marked dont_touch, and bases routed before flow/supplies.tcl
# have such pins.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set supply_pins 0
dict for {name entry} $used {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {[dict exists $supplies $type] && [$iterm getNet] eq "NULL"} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [dict get $supplies $type]
      $inst setDoNotTouch $held
      incr supply_pins
    }
  }
}
utl::info FLW 914 "connected $supply_pins supply pins of used spares"

# free the wires over each used spare
# The route session holds every net it does not route. A wire of another net
# on M2 over a spare's pin that was on no net in the base was shorted to the
# new net in a trial on run r21's base, so such nets are routed again too.
set neighbours [nets_over_cells [lmap name [dict keys $used] {$block findInst $name}] $touched]
foreach name $neighbours {
  dict set touched $name 1
}
utl::info FLW 925 "[llength $neighbours] nets with wires over the [dict size $used] used spares"

# take the wires off every touched net
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set listing [open $nets_listing w]
puts $listing "# nets rerouted by flow/eco_b1.tcl on $::env(ECO_B1_BASE_DB)"
puts $listing [join $rerouted \n]
close $listing
utl::info FLW 915 "[llength $rerouted] nets to reroute, listed in $nets_listing"
global_route -end_incremental -allow_congestion

# check that every cell kept its master, place and orientation
set cells_after [placements]
if {[dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 916 "instance count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    utl::error FLW 922 "$name was removed"
  }
  if {[dict get $cells_after $name] ne $cell} {
    utl::error FLW 922 "$name changed from {$cell} to {[dict get $cells_after $name]}"
  }
}

# write the edited design for the route session
write_db $edited.odb
write_def $edited.def
write_guides $edited.guide
utl::info FLW 917 [format "B1 edits done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
