# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
set started [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
set record [open $::env(REPORTS_DIR)/eco_round.txt w]
puts $record "base $::env(ECO_BASE_DB)"
puts $record "parasitics $::env(ECO_PARASITICS)"

# Print and record worst and total slack at each corner, and the electrical misses.
proc eco_summary {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach delay {max min} {
      set line [format "%s: %s %s worst %.1f ps, total %.1f ps" $label $corner $delay \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]]
      utl::info FLW 851 $line
      puts $::record $line
    }
  }
  set line [format "%s: %d setup and %d hold endpoints miss, %d slew and %d capacitance pins over" \
    $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  utl::info FLW 852 $line
  puts $::record $line
  flush $::record
}

# Record each cell's master, place and the nets on its signal pins.
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

source [file join $flow_dir eco_timing.tcl]

# pair the flow's corners with sign-off's
set spef_names [signoff_spef_names $::env(ECO_CORNERS) $::env(ECO_PARASITICS) $::env(ECO_BASE_DB)]

# read the routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# stop unless each file covers every routed net (flow/eco_timing.tcl)
check_signoff_spef $::env(ECO_PARASITICS) $spef_names

# read sign-off's parasitics for each corner, and the constraints
read_signoff_timing $::env(ECO_PARASITICS) $spef_names
set_dont_use $::env(DONT_USE_CELLS)
eco_summary "before"

# take out the fill and note every cell
remove_fillers
set cells_before [eco_cells]
utl::info FLW 853 "[dict size $cells_before] cells before the repair"

# repair slew and capacitance, then setup, then hold
# Changed nets take the incremental global route's parasitics. Setup is
# repaired by sizing, pin swaps, cloning and load splits alone: moves that
# rebuffer or remove a buffer build their tree from the routed database's
# guides, which miss pins, and stop with RSZ-0074.
global_route -start_incremental

# note the port registers' clock spread
# Hanging late leaves one buffer higher was tried here on run r21's routed
# database (run r23): the level-3 nets then drove up to 11 long leaf wires,
# their other branches came up to 50 ps later, and the routed round missed
# setup by 54 ps and hold by 42 ps. Splitting the level-4 nets whose leaf
# buffers were reached far apart was tried on run r25's routed database
# (run r26) and not kept. flow/clock_ports.tcl moves only the late port
# registers.
source [file join $flow_dir clock_advance.tcl]
source [file join $flow_dir port_clock.tcl]
set port_clocks [port_register_clocks]
puts $record [port_spread "before" $port_clocks WC]

# give the port registers far from their mean clock branches of their own
# The nets it changes take the incremental global route's parasitics in the
# repair below.
if {$::env(ECO_PORT_LATE_PS) ne "off"} {
  source [file join $flow_dir clock_ports.tcl]
  foreach line [clock_ports_regroup $port_clocks WC $::env(ECO_PORT_LATE_PS) $::env(ECO_PORT_EARLY_PS) \
      $::env(ECO_PORT_CLOCK_MASTER)] {
    puts $record $line
  }
  flush $record
}

# ECO_REPAIR (flow/eco.mk): "all" repairs slew and capacitance, then setup,
# then hold; "design" slew and capacitance alone; "hold" hold alone
if {$::env(ECO_REPAIR) in {all design}} {
  repair_design_helper

  # far loads that repair_design leaves over the slew target get a buffer
  # of their own (flow/eco_split.tcl)
  if {$::env(ECO_FAR_LOADS) ne "off"} {
    source [file join $flow_dir eco_split.tcl]
    foreach line [far_load_repeaters $::env(SLEW_MARGIN) $::env(ECO_FAR_LOADS) $::env(ECO_FAR_MASTER)] {
      utl::info FLW 931 $line
      puts $record $line
    }
    flush $record
  }
}
if {$::env(ECO_REPAIR) eq "all"} {
  repair_timing_helper -setup -sequence sizeup,swap,clone,split
}
if {$::env(ECO_REPAIR) in {all hold}} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}
eco_summary "after repair, changed nets on global routes"
puts $record [port_spread "after repair" $port_clocks WC]
report_check_types -max_slew -max_capacitance -violators -digits 1

# legalize the new and resized cells alone
# Every other cell is locked, so that the router keeps its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# compare the cells with the start and collect the nets to reroute
set cells_after [eco_cells]
set changes [open $::env(REPORTS_DIR)/eco_changes.txt w]
set counts [dict create added 0 resized 0 moved 0 removed 0]
set touched [dict create]
dict for {name after} $cells_after {
  lassign $after master location orient nets_after
  if {![dict exists $cells_before $name]} {
    dict incr counts added
    puts $changes "added $name $master"
    foreach net $nets_after {
      dict set touched $net 1
    }
    continue
  }
  lassign [dict get $cells_before $name] master_before location_before orient_before nets_before
  if {$master ne $master_before} {
    dict incr counts resized
    puts $changes "resized $name $master_before $master"
  }
  if {$location ne $location_before || $orient ne $orient_before} {
    dict incr counts moved
    puts $changes "moved $name $location_before $location"
  }
  if {$master ne $master_before || $location ne $location_before || $orient ne $orient_before} {
    foreach net [concat $nets_before $nets_after] {
      dict set touched $net 1
    }
  } elseif {$nets_after ne $nets_before} {
    foreach net_after $nets_after net_before $nets_before {
      if {$net_after ne $net_before} {
        dict set touched $net_after 1
        dict set touched $net_before 1
      }
    }
  }
}
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr counts removed
    puts $changes "removed $name [lindex $before 0]"
    foreach net [lindex $before 3] {
      dict set touched $net 1
    }
  }
}
dict unset touched ""
set line [format "cells added %d, resized %d, moved %d, removed %d" {*}[dict values $counts]]
utl::info FLW 854 $line
puts $record $line

# reroute every signal net (ECO_ROUTE_MODE "all")
if {$::env(ECO_ROUTE_MODE) eq "all"} {
  # Routed with every other net held as special wiring, the changed nets of
  # run r21's round came out clean in the router's view, but sign-off's DRC
  # found 77 corner-to-corner and parallel spacing faults on M2 to M5 between
  # them and the held wires, in 103 of 512 windows (run r23): the router does
  # not apply those rules against special wiring. Every signal net is
  # therefore routed again on its guides, as in the flow's detailed route.
  set kept [dict size $touched]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
  set line "[expr {[dict size $touched] - $kept}] routed nets besides the $kept changed ones to reroute"
  utl::info FLW 862 $line
  puts $record $line
}

# ECO_ROUTE_MODE "changed": add the nets of pins on which an earlier
# attempt's router found no access point (DRT-1231), one per line in
# ECO_EXTRA_PINS, as the sign-off command's help on closing (section asap7)
# advises: their wires go too, and they are routed again with the rest
if {$::env(ECO_ROUTE_MODE) eq "changed" && [file exists $::env(ECO_EXTRA_PINS)]} {
  set listing [open $::env(ECO_EXTRA_PINS)]
  foreach line [split [read $listing] \n] {
    if {$line eq "" || ![regexp {^(.*)/([^/]+)$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      utl::error FLW 922 "no net on the pin $line of ECO_EXTRA_PINS"
    }
    set net_name [[[$inst findITerm $pin_name] getNet] getName]
    dict set touched $net_name 1
    utl::info FLW 922 "$net_name (pin $line) is routed again as well"
  }
  close $listing
}

# take the wires off every touched net
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changes "rerouted $name"
  lappend rerouted $name
}
close $changes
set listing [open $::env(ECO_NETS) w]
puts $listing "# nets rerouted by flow/eco.tcl on $::env(ECO_BASE_DB)"
puts $listing [join $rerouted \n]
close $listing
set line "[llength $rerouted] nets to reroute"
utl::info FLW 855 $line
puts $record $line
global_route -end_incremental -allow_congestion

# connect the new cells' supply pins
# global_connect skips the dont_touch spare gates, which flow/supplies.tcl
# joins, as before the flow's detailed route.
global_connect
source [file join $flow_dir supplies.tcl]

# ECO_ROUTE_MODE "changed": route the changed nets here, on the routed
# database, where the router sees every other net's wires as they are
if {$::env(ECO_ROUTE_MODE) eq "changed"} {
  # Every net keeps its guides: the router holds the wires of every net
  # that has them in its first three passes and routes only the nets
  # without; later passes rip up, near their markers, only nets that have
  # guides. Run r33's trial had cleared the guides of the unchanged nets.
  #
  # The tree's nets keep the non-default rule (double spacing) that the
  # tree builder gave them. Read back from the database, their wires break
  # it wherever the router had tapered them to the default rule at their
  # pins: run r34's slew round, with the rules on, found 508 spacing
  # markers on M2 and 98 on M1 after its second pass, all between clock
  # nets and the rails or their own gates, where sign-off's DRC finds no
  # fault on the same wires (run r33). The rules are taken off every net
  # that is not routed again while the router runs, and put back after.
  set rerouted_names [dict create]
  foreach name $rerouted {
    dict set rerouted_names $name 1
  }
  set held_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $rerouted_names [$net getName]]} {
      lappend held_rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 921 "[llength $rerouted] nets to route, every other net keeps its wires and guides;\
    the non-default rule is off [llength $held_rules] nets while the router runs"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1 -output_drc $::env(ECO_DRC) \
    -drc_report_iter_step 1
  foreach pair $held_rules {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
  check_antennas -report_file $::env(ECO_ANTENNAS)
  set violations 0
  if {[file exists $::env(ECO_DRC)]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $::env(ECO_DRC)]]
  }
  set line [format "%d nets rerouted on the routed database, %d route violations, in %.1f min" \
    [llength $rerouted] $violations [expr {([clock seconds] - $started) / 60.0}]]
  utl::info FLW 920 $line
  puts $record $line
}

# fill and connect the fill's supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source [file join $flow_dir supplies.tcl]

# write the edited design for the route session, or the routed one
if {$::env(ECO_ROUTE_MODE) eq "changed"} {
  write_db $::env(ECO_OUTPUT)
} else {
  write_db $::env(ECO_EDITED).odb
  write_def $::env(ECO_EDITED).def
  write_guides $::env(ECO_EDITED).guide
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set line [format "ECO edits done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
utl::info FLW 858 $line
puts $record $line
close $record
