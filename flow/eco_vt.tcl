# Threshold-voltage swap on the final routed database

# A timing ECO round routes every signal net again, which moves the slack of
# a path by several ps either way: in run r31 one endpoint that the round's
# repair had left at +7.1 ps or more, on the global routes of its changed
# nets, came out at -6.2 ps, and in run r32 the round's route left hold at
# FF at -12.5 ps, so that the routed variant, with hold and slew misses of
# its own, became the base. This stage repairs what is left without
# touching a wire, by giving cells the same cell of another threshold
# voltage: in ASAP7 the LEF of _L and _SL differ only in the
# threshold-voltage layers of their obstructions, so every pin, wire and
# place stays as it is, and the parasitics stay sign-off's.
#  1. slew: the driver of each pin over the slew limit takes its _SL twin,
#     which drives harder;
#  2. setup: on each path under the setup margin, the cell of the largest
#     delay takes its _SL twin;
#  3. hold: on each path under the hold target, an _SL cell of the data
#     path goes back to its _L twin, which is slower, where the setup slack
#     through it stays over the margin (or over its own, where lower);
#  4. hold: on each path still under the target, the leaf clock buffer of
#     the capturing register takes its _SL twin, then the buffers one and
#     two levels above it, where that does not widen the port registers'
#     clock spread.
# A swap is undone where it takes the worst hold slack below the hold floor
# (or below its value before the swap, where lower), adds an endpoint under
# the hold floor, takes the worst setup slack below the margin (or below
# its value before the swap, where lower), adds a pin over the slew limit,
# or does not gain what it was made for.
# The swapped cells are listed in eco_vt_changes.txt.

source $::env(SCRIPTS_DIR)/util.tcl
set started [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
set record [open $::env(REPORTS_DIR)/eco_vt.txt w]
puts $record "base $::env(ECO_VT_BASE_DB)"
puts $record "parasitics $::env(ECO_PARASITICS)"

source [file join $flow_dir eco_timing.tcl]
set spef_names [signoff_spef_names $::env(ECO_CORNERS) $::env(ECO_PARASITICS) $::env(ECO_VT_BASE_DB)]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_VT_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# stop unless each file covers every routed net (flow/eco_timing.tcl)
check_signoff_spef $::env(ECO_PARASITICS) $spef_names
read_signoff_timing $::env(ECO_PARASITICS) $spef_names
set_dont_use $::env(DONT_USE_CELLS)

set margin $::env(ECO_VT_SETUP_MARGIN)
set hold_floor $::env(ECO_VT_HOLD_FLOOR)

proc worst {delay} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]])}]
  }
  return $worst
}

proc summary {label} {
  set line [format "%s: setup worst %.1f ps, hold worst %.1f ps, %d setup and %d hold endpoints miss" $label \
    [worst max] [worst min] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  utl::info FLW 872 $line
  puts $::record $line
  flush $::record
}

# The same cell of the threshold voltage vt (L or SL), or "" where the cell
# has none, is of that voltage already, differs in size or pins, or is on
# the dont-use list where the cell itself is not (scan flops are kept off
# synthesis by that list, not off the block)
proc twin {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base own]} {
    return ""
  }
  if {$own eq $vt} {
    return ""
  }
  set name ${base}_ASAP7_75t_$vt
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name] && ![string match $pattern [$master getName]]} {
      return ""
    }
  }
  set other [$::db findMaster $name]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {$pins ne [lsort [lmap mterm [$other getMTerms] {$mterm getName}]]} {
    return ""
  }
  return $other
}

# The instance of a name as the timer prints it
proc find_inst {name context} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 873 "no instance $name $context"
  }
  return $inst
}

# The timer's output pins of an instance
proc output_pins {inst} {
  set name [$inst getName]
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$cell eq ""} {
    utl::error FLW 877 "the timer has no instance $name"
  }
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# The worst slack (ps) of the paths of one kind (max or min) through an
# instance's outputs or to a pin; 1e9 where none is timed
proc slack_through {inst delay} {
  set ends [find_timing_paths -path_delay $delay -through [output_pins $inst] -group_path_count 1 -endpoint_path_count 1]
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}
proc slack_to {pin delay} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

# The endpoints of a list of path ends, by name
# A swap rebuilds the timer's edges of the cell, so that path ends found
# before it point at edges that are gone: in run r32 reading the next end's
# path after a swap stopped the session on an assertion of the timer
# (stl_vector index out of range in its edge table). The ends are therefore
# read into names at once, and each pin is found again by name when used.
proc end_names {ends} {
  return [lmap end $ends {get_full_name [[$end path] pin]}]
}
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 880 "the timer has no endpoint $name"
  }
  return $pin
}

# The data cells of an endpoint's worst path of one kind (max or min), each
# with its largest delay (ps), largest first. The clock network and the
# launching register are left out; so are spares and cells marked
# dont_touch.
proc path_cells {pin delay} {
  tee -quiet -variable text [list report_checks -path_delay $delay -to $pin -format full -digits 2 -fields {}]
  set delays [dict create]
  set in_data 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time point master]} {
      continue
    }
    # the launch: an input port, or a register's or macro's clock and output
    if {$master eq "in" || [regexp {/(QN?|CLK|clk)$} $point] || [string match fakeram* $master]} {
      set in_data 1
      continue
    }
    if {!$in_data || $master eq "out" || ![regexp {^(.*)/([^/]+)$} $point -> name pin_name]} {
      continue
    }
    set inst [find_inst $name "on the path to [get_full_name $pin]"]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {![dict exists $delays $inst] || [dict get $delays $inst] < $delay} {
      dict set delays $inst $delay
    }
  }
  set cells {}
  dict for {inst delay} $delays {
    lappend cells [list $inst $delay]
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# The pins over the slew limit at any corner, with their excess (ps)
proc slew_misses {} {
  tee -quiet -variable text {report_check_types -max_slew -violators -digits 2}
  set misses [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {![dict exists $misses $pin] || [dict get $misses $pin] < -$slack} {
        dict set misses $pin [expr {-$slack}]
      }
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 878 "unread slew line: $line"
    }
  }
  if {[dict size $misses] != [sta::max_slew_violation_count]} {
    utl::error FLW 878 "read [dict size $misses] pins over the slew limit, the timer counts [sta::max_slew_violation_count]"
  }
  return $misses
}
proc total {misses} {
  set sum 0.0
  dict for {pin excess} $misses {
    set sum [expr {$sum + $excess}]
  }
  return $sum
}

# The cell that drives a pin's net, or "" for a port or macro
proc pin_driver {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    return ""
  }
  set inst [find_inst $inst_name "of the pin $name"]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 879 "no pin $pin_name on [$inst getName]"
  }
  if {[$iterm getIoType] ne "OUTPUT"} {
    set net [$iterm getNet]
    set iterm ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set iterm $other
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  set driver [$iterm getInst]
  if {[[$driver getMaster] isBlock] || [$driver isDoNotTouch] || [string match spare_* [$driver getName]]} {
    return ""
  }
  return $driver
}

# The cells that drive the signal inputs of a combinational cell; none for a
# register, whose output edge follows its clock alone
proc input_drivers {inst} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
    return {}
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
        if {![[$driver getMaster] isBlock] && ![$driver isDoNotTouch] && ![string match spare_* [$driver getName]]} {
          lappend drivers $driver
        }
      }
    }
  }
  return $drivers
}

# Swap an instance to another master, and keep it only where the worst hold
# and setup slack stay within their limits and the test given holds; print
# and list what was done
set swapped [dict create slew 0 setup 0 hold 0]
set undone 0
proc hold_under_floor {} {
  return [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$::hold_floor * 1e-12}]]]]
}
proc try_swap {inst other reason test} {
  set master [$inst getMaster]
  set name [$inst getName]
  set setup_before [worst max]
  set hold_before [worst min]
  set under_before [hold_under_floor]
  $inst swapMaster $other
  set setup_after [worst max]
  set hold_after [worst min]
  set under_after [hold_under_floor]
  set why ""
  if {$hold_after < min($hold_before, $::hold_floor) || $under_after > $under_before} {
    set why [format "hold %.1f ps from %.1f, %d endpoints under the floor from %d" \
      $hold_after $hold_before $under_after $under_before]
  } elseif {$setup_after < min($setup_before, $::margin)} {
    set why [format "setup %.1f ps from %.1f" $setup_after $setup_before]
  } elseif {![uplevel 1 $test]} {
    set why "no gain"
  }
  if {$why ne ""} {
    $inst swapMaster $master
    incr ::undone
    puts $::changes "# undone $name [$master getName] [$other getName]: $reason, $why"
    flush $::changes
    return 0
  }
  puts $::changes "$name [$master getName] [$other getName]"
  flush $::changes
  utl::info FLW 876 "$reason: $name [$master getName] -> [$other getName]"
  dict incr ::swapped $reason
  return 1
}

summary "before"
set hold_target $::env(ECO_VT_HOLD_TARGET)
set changes [open $::env(REPORTS_DIR)/eco_vt_changes.txt w]
puts $changes "# instance master_before master_after, written by flow/eco_vt.tcl on $::env(ECO_VT_BASE_DB)"

# 1. slew: the drivers of the pins over the limit, worst first, then the
# cells that drive a combinational driver's inputs, whose sharper edges
# sharpen its output
set misses [slew_misses]
set line [format "before: %d pins over the slew limit, %.1f ps in all" [dict size $misses] [total $misses]]
utl::info FLW 875 $line
puts $record $line
set tried [dict create]
foreach level {driver input} {
  foreach pin [lsort -command {apply {{a b} {expr {[dict get $::misses $b] < [dict get $::misses $a] ? -1 : 1}}}} \
      [dict keys $misses]] {
    set driver [pin_driver $pin]
    if {$driver eq ""} {
      continue
    }
    if {$level eq "driver"} {
      set candidates [list $driver]
    } else {
      set candidates [input_drivers $driver]
    }
    foreach inst $candidates {
      if {[dict exists $tried [$inst getName]]} {
        continue
      }
      dict set tried [$inst getName] 1
      set other [twin [$inst getMaster] SL]
      if {$other eq ""} {
        continue
      }
      set count_before [dict size $misses]
      set total_before [total $misses]
      if {[try_swap $inst $other slew {
            set after [slew_misses]
            expr {[dict size $after] <= $count_before && [total $after] < $total_before - 0.05}}]} {
        set misses [slew_misses]
      }
    }
  }
  set misses [slew_misses]
  set line [format "after the slew swaps of %ss: %d pins over the slew limit, %.1f ps in all" $level \
    [dict size $misses] [total $misses]]
  utl::info FLW 875 $line
  puts $record $line
}

# 2. setup: on each path under the margin, the largest delay to _SL
set tried [dict create]
for {set round 1} {$round <= 200} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] -sort_by_slack]
  set progress 0
  foreach end_name [end_names $ends] {
    foreach entry [path_cells [find_pin $end_name] max] {
      lassign $entry inst delay
      set name [$inst getName]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set other [twin [$inst getMaster] SL]
      if {$other eq ""} {
        continue
      }
      set count_before [sta::max_slew_violation_count]
      if {[try_swap $inst $other setup {expr {[sta::max_slew_violation_count] <= $count_before}}]} {
        set progress 1
        break
      }
    }
  }
  if {!$progress} {
    break
  }
}
summary "after the setup swaps"

# 3. hold: on each path under the target, _SL cells of the data path to _L
set tried [dict create]
for {set round 1} {$round <= 200} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$hold_target * 1e-12}]] -sort_by_slack]
  set progress 0
  foreach end_name [end_names $ends] {
    foreach entry [path_cells [find_pin $end_name] min] {
      lassign $entry inst delay
      set name [$inst getName]
      if {[dict exists $tried $name]} {
        continue
      }
      set other [twin [$inst getMaster] L]
      if {$other eq "" || ![string match *_SL [[$inst getMaster] getName]]} {
        continue
      }
      dict set tried $name 1
      set end_before [slack_to [find_pin $end_name] min]
      set through_before [slack_through $inst max]
      set count_before [sta::max_slew_violation_count]
      if {[try_swap $inst $other hold {
            expr {[slack_to [find_pin $end_name] min] > $end_before + 0.05
                  && [slack_through $inst max] >= min($through_before, $margin)
                  && [sta::max_slew_violation_count] <= $count_before}}]} {
        set progress 1
        break
      }
    }
  }
  if {!$progress} {
    break
  }
}
summary "after the hold swaps of data cells"

# 4. hold: where a path is still under the target, the leaf clock buffer
# of its capture register to _SL, so that the register is clocked a little
# earlier, then the buffers one and two levels above the leaf. In run r32
# the last hold misses ran from register to register with no cell or one
# _L inverter between, 43 ps of clock skew apart. Sign-off bounds the port
# registers' clock arrivals around the mean of all core_clk registers (r32:
# 1.2 ps of margin at FF), so a clock buffer's swap is also undone where it
# widens that spread at either corner, in the flow's measure
# (flow/port_clock.tcl lists the port registers).
source [file join $flow_dir clock_advance.tcl]
source [file join $flow_dir port_clock.tcl]
set port_pins [lmap iterm [port_register_clocks] {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
if {[llength $port_pins] == 0 || [llength $register_pins] == 0} {
  utl::error FLW 882 "[llength $port_pins] port registers and [llength $register_pins] core_clk registers found"
}
proc pin_arrival {pin corner} {
  foreach {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock scene edge
    if {$scene eq $corner && $edge eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  utl::error FLW 883 "no clock arrival at [get_full_name $pin] at $corner"
}
# the widest distance (ps) of a port register's clock from the mean of all
# core_clk registers' clocks, at each flow corner
proc port_spreads {} {
  sta::worst_slack_cmd max
  set spreads {}
  foreach corner $::env(CORNERS) {
    set sum 0.0
    foreach pin $::register_pins {
      set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    set mean [expr {$sum / [llength $::register_pins]}]
    set spread 0.0
    foreach pin $::port_pins {
      set spread [expr {max($spread, abs([pin_arrival $pin $corner] - $mean))}]
    }
    lappend spreads $spread
  }
  return $spreads
}
proc spreads_kept {before} {
  foreach old $before new [port_spreads] {
    if {$new > $old + 0.05} {
      return 0
    }
  }
  return 1
}
set spreads [port_spreads]
set line "port registers' clock spread around the mean of all registers at $::env(CORNERS): [lmap spread $spreads {format %.1f $spread}] ps"
utl::info FLW 884 $line
puts $record $line
# the clock buffer a number of levels above a register (1: its leaf
# buffer), or "" where a gate, a port or another cell comes first
proc clock_buffer {register level} {
  set iterm [$register findITerm CLK]
  set buffer ""
  for {set step 0} {$step < $level} {incr step} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
      return ""
    }
    set iterm [$buffer findITerm A]
  }
  return $buffer
}
foreach level {1 2 3} {
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$hold_target * 1e-12}]] -sort_by_slack]
  foreach end_name [end_names $ends] {
    if {![regexp {^(.*)/([^/]+)$} $end_name -> inst_name pin_name]} {
      continue
    }
    set buffer [clock_buffer [find_inst $inst_name "at the endpoint $end_name"] $level]
    if {$buffer eq "" || [dict exists $tried [$buffer getName]]} {
      continue
    }
    dict set tried [$buffer getName] 1
    set other [twin [$buffer getMaster] SL]
    if {$other eq ""} {
      continue
    }
    set end_before [slack_to [find_pin $end_name] min]
    set count_before [sta::max_slew_violation_count]
    set spreads_before [port_spreads]
    try_swap $buffer $other hold {
      expr {[slack_to [find_pin $end_name] min] > $end_before + 0.05
            && [sta::max_slew_violation_count] <= $count_before && [spreads_kept $spreads_before]}}
  }
}
set spreads [port_spreads]
set line "port registers' clock spread after the swaps: [lmap spread $spreads {format %.1f $spread}] ps"
utl::info FLW 884 $line
puts $record $line
close $changes
summary [format "after %d slew, %d setup and %d hold swaps (%d undone)" \
  [dict get $swapped slew] [dict get $swapped setup] [dict get $swapped hold] $undone]
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -violators -digits 1
set misses [slew_misses]
set line [format "after: %d pins over the slew limit, %.1f ps in all" [dict size $misses] [total $misses]]
utl::info FLW 875 $line
puts $record $line
set line [format "VT swaps done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
utl::info FLW 874 $line
puts $record $line
close $record

# the swaps change masters alone: write the database as the filled one
write_db $::env(ECO_VT_OUTPUT)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
