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

# Read one of sign-off's parasitics files, with read_spef's other arguments.
# Sign-off writes a flat layout's names with a slash in them under
# '*DIVIDER |', so the divider is taken from the file, as sign-off does.
proc read_signoff_spef {name args} {
  set spef [file join $::env(ECO_PARASITICS) $name.spef]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  log_cmd read_spef {*}$args $spef
  sta::set_path_divider /
}

# pair the flow's corners with sign-off's
# Sign-off names its corners as the kit does (SS, TT, FF), the flow by
# role (WC, BC).
set spef_names [dict create {*}$::env(ECO_CORNERS)]
foreach corner $::env(CORNERS) {
  if {![dict exists $spef_names $corner]} {
    utl::error FLW 861 "no sign-off corner given for the flow's corner $corner in ECO_CORNERS"
  }
}
dict for {corner name} $spef_names {
  set spef [file join $::env(ECO_PARASITICS) $name.spef]
  if {![file exists $spef]} {
    utl::error FLW 859 "no parasitics $spef"
  }
  # Sign-off must have extracted this database, or one written before it.
  if {[file mtime $spef] < [file mtime $::env(ECO_BASE_DB)]} {
    utl::error FLW 859 "$spef is older than $::env(ECO_BASE_DB)"
  }
}

# read the routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# stop unless each file covers every routed net
# Each file is read apart under a name of its own, because the annotation
# report of the second corner also counts the nets of the first corner's
# file. Drivers of nets without a wire (spare gates' outputs, unread ports)
# have no parasitics in any case. A routed net whose driver has none, or
# has some loads without, means the file misses a net or is of another
# layout. The report lists each unannotated driver on a line of its own,
# indented by one space, ahead of the partly annotated ones.
dict for {corner name} $spef_names {
  read_signoff_spef $name -name check_$name
  tee -quiet -variable annotation [list report_parasitic_annotation -name check_$name -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listed partial]} {
    utl::error FLW 859 "no parasitic annotation count for $name.spef in: $annotation"
  }
  set missing {}
  set unwired 0
  foreach line [split $listed "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    set port [get_ports -quiet $driver]
    if {$pin ne ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } elseif {$port ne ""} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      utl::error FLW 859 "unannotated driver $driver of $name.spef not found"
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend missing [$net getName]
    } else {
      incr unwired
    }
  }
  if {$unwired + [llength $missing] != $unannotated} {
    utl::error FLW 859 "listed [expr {$unwired + [llength $missing]}] unannotated drivers of $name.spef, counted $unannotated"
  }
  if {[llength $missing] || $partial > 0} {
    utl::error FLW 859 "[llength $missing] routed nets without parasitics and $partial partly without\
      in $::env(ECO_PARASITICS)/$name.spef: [lrange $missing 0 9]"
  }
  utl::info FLW 860 "$name.spef: parasitics on every routed net, $unwired drivers without a wire"
}

# read sign-off's parasitics for each corner, and the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which needs the parasitics first. The timer then keeps the reduced model
# it built for that, which the constraints' set_load doesn't reach, so the
# parasitics are read again after them, as sign-off does.
dict for {corner name} $spef_names {
  read_signoff_spef $name -corner $corner
}
set ::clock_tree_built 1
source $::env(QMUX_FLOW_SDC)
source $::env(QMUX_SCAN_SDC)
dict for {corner name} $spef_names {
  read_signoff_spef $name -corner $corner
}

# time scan_en setup at the shift period, as after the tree
set shift_period 10000
set_max_delay $shift_period -from [get_ports scan_en]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_en] -to [all_registers -clock cfg_clk]

# time recovery, removal and clock gating, as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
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
repair_design_helper
repair_timing_helper -setup -sequence sizeup,swap,clone,split
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
eco_summary "after repair, changed nets on global routes"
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

# take the wires off every touched net
set rerouted 0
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
  incr rerouted
}
close $changes
utl::info FLW 855 "$rerouted nets to reroute"
global_route -end_incremental

# connect the new cells' supply pins
# global_connect skips the dont_touch spare gates, which flow/supplies.tcl
# joins, as before the flow's detailed route.
global_connect
source [file join $flow_dir supplies.tcl]

# route the touched nets
# detailed_route can stop with DRT-1231 on a pin of a net that was not
# touched, where a new cell took its access. The round takes that net's wires
# off too and runs the router again.
set route_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $route_drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set_thread_count $::env(ECO_ROUTE_CORES)
for {set round 1} {1} {incr round} {
  set route_log $::env(LOG_DIR)/eco_route_$round.log
  if {![catch {tee -file $route_log [list log_cmd detailed_route {*}$route_args]} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $route_log]]
  if {$round == 4 || ![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  set changes [open $::env(REPORTS_DIR)/eco_changes.txt a]
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net found for pin $pin after DRT-1231"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $changes "rerouted [$net getName] DRT-1231 $pin"
    incr rerouted
    utl::warn FLW 856 "round $round: DRT-1231 on $pin, rerouting [$net getName]"
  }
  close $changes
}

# repair antennas on the new wires, as the flow does after its route
for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
}
set_thread_count $::env(NUM_CORES)
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set violations 0
if {[file exists $route_drc]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $route_drc]]
}
set line "$rerouted nets rerouted in $round detailed routes, $violations route violations left"
utl::info FLW 857 $line
puts $record $line

# fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source [file join $flow_dir supplies.tcl]

# write the variant's fill database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set line [format "ECO done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
utl::info FLW 858 $line
puts $record $line
close $record
