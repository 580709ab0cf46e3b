# Abstract, netlists and pin list

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set out $::env(VIEWS_OUT)

# write the abstract
# Each layer that the block uses is blocked over the extent of all its shapes.
puts "views: writing the abstract"
write_abstract_lef -bloat_occupied_layers $out/qmux.lef

# find the physical-only masters
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# write the netlists
# The supply netlist keeps the taps, decaps and fill, because a top-level
# LVS needs the taps and decaps.
puts "views: writing the netlists"
write_verilog -remove_cells $physical $out/qmux.v
write_verilog -include_pwr_gnd $out/qmux_pg.v

# list the pins with their edges
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins [open $out/qmux_pins.csv w]
puts $pins "pin,direction,edge,layer,x_min_um,y_min_um,x_max_um,y_max_um"
set named {}
foreach bterm [$block getBTerms] {
  lappend named [list [$bterm getName] $bterm]
}
foreach entry [lsort -dictionary -index 0 $named] {
  set bterm [lindex $entry 1]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge strap
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        error "views: pin [$bterm getName] is not on an edge of the die"
      }
      set coordinates {}
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend coordinates [format %.3f [expr {double($value) / $dbu}]]
      }
      puts $pins [join [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] {*}$coordinates] ,]
    }
  }
}
close $pins
puts "views: [llength [$block getBTerms]] pins listed"
