# Mend round of a metal-only ECO's route
#
# The route session holds every net that it does not route as special
# wiring, and the router applies no corner-spacing or end-of-line rule
# between its new wires and that wiring: run r25's B1 respin left 73 such
# faults. This session reads the routed database, where every net is a
# plain wire again, and runs the router's own rule check over the wires of
# the nets rerouted so far (ECO_MEND_NETS). Each fault between two nets, one
# of them rerouted, frees both nets, except a clock or supply net, whose
# wires stay. The freed nets lose their wires and keep their guides, and the
# design is written for the route session as ECO_MEND_EDITED.odb, .def and
# .guide, with the freed nets listed in ECO_MEND_FREED. With no such fault,
# ECO_MEND_FREED is left empty and nothing else is written.

source $::env(SCRIPTS_DIR)/util.tcl
set started [clock seconds]
set record [open $::env(ECO_MEND_RECORD) a]

read_db $::env(ECO_MEND_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# read the nets rerouted so far
set rerouted [dict create]
set listing [open $::env(ECO_MEND_NETS)]
foreach line [split [read $listing] \n] {
  if {$line ne "" && ![string match #* $line]} {
    dict set rerouted $line 1
  }
}
close $listing
if {![dict size $rerouted]} {
  utl::error FLW 930 "no rerouted nets listed in $::env(ECO_MEND_NETS)"
}

# box each rerouted net's wires, widened by 1 um, and merge boxes that overlap
set walker [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set boxes {}
dict for {name _} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 931 "rerouted net $name is not in the design"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box {}
  odb::dbWirePathItr_begin $walker $wire
  while {[odb::dbWirePathItr_getNextPath $walker $path]} {
    while {[odb::dbWirePathItr_getNextShape $walker $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![llength $box]} {
        set box $rect
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
          [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
      }
    }
  }
  lassign $box x0 y0 x1 y1
  lappend boxes [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
}
set merged 1
while {$merged} {
  set merged 0
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set index 0
    set joined 0
    foreach other $kept {
      lassign $other a0 b0 a1 b1
      if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
        lset kept $index [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
        set joined 1
        set merged 1
        break
      }
      incr index
    }
    if {!$joined} {
      lappend kept $box
    }
  }
  set boxes $kept
}

# run the router's rule check over each box and collect the faults
set_thread_count $::env(NUM_CORES)
set faults 0
set between 0
set freed [dict create]
set index 0
foreach box $boxes {
  incr index
  set report [file join $::env(ECO_MEND_REPORTS) [format "mend_%s_box%d.rpt" $::env(ECO_MEND_ROUND) $index]]
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name eco_mend_$index
  if {![file exists $report]} {
    utl::error FLW 932 "the rule check wrote no report $report"
  }
  set text [exec cat $report]
  set count [regexp -all -line {^violation type: } $text]
  set markers [[$block findMarkerCategory eco_mend_$index] getMarkerCount]
  if {$count != $markers} {
    utl::error FLW 933 "$report lists $count faults, the check counted $markers"
  }
  incr faults $count
  foreach {- type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
    set nets {}
    set touches 0
    foreach source [split $sources " "] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 934 "fault source $name of $report is not a net of the design"
      }
      if {$name ni $nets} {
        lappend nets $name
      }
      if {[dict exists $rerouted $name]} {
        set touches 1
      }
    }
    if {[llength $nets] < 2 || !$touches} {
      continue
    }
    incr between
    puts $record "  $type: [join $nets { and }]"
    foreach name $nets {
      set net [$block findNet $name]
      if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      dict set freed $name 1
    }
  }
}
set line [format "round %s: %d boxes, %d faults, %d of them between a rerouted net and another, %d nets to free, in %.1f min" \
  $::env(ECO_MEND_ROUND) [llength $boxes] $faults $between [dict size $freed] [expr {([clock seconds] - $started) / 60.0}]]
utl::info FLW 935 $line
puts $record $line
close $record

set listing [open $::env(ECO_MEND_FREED) w]
if {![dict size $freed]} {
  close $listing
  exit
}

# free the nets and write the design for the route session
foreach name [lsort [dict keys $freed]] {
  set net [$block findNet $name]
  if {![llength [$net getGuides]]} {
    utl::error FLW 936 "freed net $name has no route guides"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $listing $name
}
close $listing
write_db $::env(ECO_MEND_EDITED).odb
write_def $::env(ECO_MEND_EDITED).def
write_guides $::env(ECO_MEND_EDITED).guide
