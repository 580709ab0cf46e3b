# Route session of an ECO

# The edit session wrote the edited design as ECO_EDITED.odb, .def and .guide,
# and the nets to route, one per line, in ECO_NETS. The router runs on the
# design read from DEF. On the routed database itself it either crashed while
# it wrote back the pin access points (signal 11 in dbITerm::setAccessPoint,
# and signal 6 with the old points removed), or, kept to the old points,
# found none on pins that were on no net in the base (DRT-0218). Only the
# wires of the routed nets are then copied into the edited database, which
# is written as ECO_OUTPUT.

set started [clock seconds]

# List a wire's segments and vias: {layer xMin yMin xMax yMax} or {via x y}.
proc wire_shapes {wire} {
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set shapes {}
  odb::dbWirePathItr_begin $walker $wire
  while {[odb::dbWirePathItr_getNextPath $walker $path]} {
    while {[odb::dbWirePathItr_getNextShape $walker $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc shape_names {shapes} {
  return [lsort [lmap shape $shapes {lreplace $shape 0 0 [[lindex $shape 0] getName]}]]
}

# read the edited design and the nets to route
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDITED).def
read_guides $::env(ECO_EDITED).guide
set block [ord::get_db_block]
set rerouted {}
set listing [open $::env(ECO_NETS)]
foreach line [split [read $listing] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend rerouted $line
  }
}
close $listing
set touched [dict create]
foreach name $rerouted {
  dict set touched $name 1
}

# Hold every other net as fixed special wiring, without guides, while the
# router runs. Otherwise it visits and may rewire every net of the block,
# the clock trunks included, and it stops on a special net that has guides
# (DRT-0218).
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $swire {*}$shape NONE
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  incr held
}
utl::info FLW 918 "holding $held nets with $held_shapes wire shapes, routing [llength $rerouted]"

# keep to the block's signal layers
# Read from LEF and DEF alone, the router has no layer limits, and on run
# r18 it took four changed nets of the B1 ECO up to M8.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1 -output_drc $::env(ECO_DRC)
check_antennas -report_file $::env(ECO_ANTENNAS)

# copy the new wires into the edited database
set target_db [odb::dbDatabase_create]
odb::read_db $target_db $::env(ECO_EDITED).odb
set target_block [[$target_db getChip] getBlock]
set unrouted 0
foreach name $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::warn FLW 919 "$name has no wire after the route"
      incr unrouted
    }
    continue
  }
  set copy [odb::dbWire_create [$target_block findNet $name]]
  $copy append $wire
  if {[shape_names [wire_shapes $copy]] ne [shape_names [wire_shapes $wire]]} {
    utl::error FLW 923 "the wire of $name differs from the routed one after the copy"
  }
}
odb::write_db $target_db $::env(ECO_OUTPUT)

# count what the router left
set violations 0
if {[file exists $::env(ECO_DRC)]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $::env(ECO_DRC)]]
}
utl::info FLW 920 [format "%d nets copied, %d without a wire, %d route violations, in %.1f min" \
  [expr {[llength $rerouted] - $unrouted}] $unrouted $violations [expr {([clock seconds] - $started) / 60.0}]]
if {$unrouted > 0} {
  utl::error FLW 924 "$unrouted nets have no wire after the route"
}
