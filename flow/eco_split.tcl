# Repeaters for far loads that repair_design leaves over the slew target
# (sourced by flow/eco.tcl)
#
# repair_design sizes a net's driver or buffers the net along its Steiner
# estimate. On a net whose few far loads sit at the end of a long wire, the
# wire's own delay sets their slew and repair_design may leave the net as it
# is: on run r33's final base, net10287 (a BUFx6f and 24 loads, 20 of them
# within 45 um of it and four 45 um east of them) kept 324.8 ps at its far
# loads, and the largest buffer as its driver would have given 303.7 ps.
# Such loads get a buffer of their own half way between the driver and
# their centre, so that each half of the long wire carries about a quarter
# of its delay.

# The slew target (ps): the worst pin's limit, as the timer reports it, less
# a margin in percent
proc eco_slew_target {margin} {
  tee -quiet -variable text {report_check_types -max_slew -digits 2}
  if {![regexp -line {^\S+\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $text -> limit]} {
    utl::error FLW 930 "no slew limit read from: $text"
  }
  return [expr {$limit * (1.0 - $margin / 100.0)}]
}

# An instance's pin location (um)
proc eco_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Give the loads over the target of each signal net with a cell driver a
# buffer of type master half way to their centre, with every other load of
# the net within radius (um) of that centre. A net whose loads would all go
# to the buffer is left alone. Returns the lines of the record.
proc far_load_repeaters {margin radius master} {
  set target [eco_slew_target $margin]
  set lines [list [format "far loads: slew target %.1f ps" $target]]
  # the timer's pins over the target, by the name of their net
  set over [dict create]
  set nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict lappend over [get_full_name $net] [get_full_name $pin]
    dict set nets [get_full_name $net] $net
  }
  set count 0
  dict for {name far} $over {
    set net [dict get $nets $name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [$db_net getBTerms]] > 0
        || [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} {
      lappend lines "far loads: $name skipped, not driven by one cell"
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach pin_name $far {
      lassign [eco_iterm_xy [sta::sta_to_db_pin [get_pins $pin_name]]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set group {}
    foreach pin $loads {
      lassign [eco_iterm_xy [sta::sta_to_db_pin $pin]] x y
      if {[get_full_name $pin] in $far || abs($x - $cx) + abs($y - $cy) <= $radius} {
        lappend group $pin
      }
    }
    if {[llength $group] == [llength $loads]} {
      lappend lines "far loads: $name left to repair_design, all [llength $loads] loads lie near its far ones"
      continue
    }
    lassign [eco_iterm_xy [sta::sta_to_db_pin $driver]] dx dy
    set x [expr {($dx + $cx) / 2}]
    set y [expr {($dy + $cy) / 2}]
    incr count
    insert_buffer -buffer_cell $master -net $net -load_pins $group -location [list $x $y] \
      -buffer_name eco_far_$count -net_name eco_far_net_$count
    lappend lines [format "far loads: %s, %d of %d loads (%d over the target) behind a %s at (%.1f, %.1f) um,\
      half way from the driver at (%.1f, %.1f) to their centre at (%.1f, %.1f)" \
      $name [llength $group] [llength $loads] [llength $far] $master $x $y $dx $dy $cx $cy]
  }
  lappend lines "far loads: $count buffers"
  return $lines
}
