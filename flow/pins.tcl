# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set edge_margin 6.0

# Return the bus bits of a port, highest bit first, or the scalar port.
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {$bits eq {}} {
    utl::error FLW 201 "port $name not found"
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc port_list {block names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $block $name]
  }
  return $pins
}

# Spread pins evenly on tracks from the first to the last coordinate given.
proc spread_pins {pins edge first last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

  # Side pins are on M4 and north pins on M5, both on their 48 nm tracks.
  set track_pitch 0.048
  set track_offset 0.012

  set count [llength $pins]
  set span [expr {abs($last - $first)}]
  set step [expr {max(1, int($span / max(1, $count - 1) / $track_pitch)) * $track_pitch}]
  if {($count - 1) * $step > $span + 1e-6} {
    utl::error FLW 202 "[llength $pins] pins do not fit in [format %.1f $span] um on the $edge edge"
  }
  set direction [expr {$last >= $first ? 1 : -1}]
  set start [expr {$first + $direction * ($span - ($count - 1) * $step) / 2}]
  set start [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  set index 0
  foreach pin $pins {
    set position [expr {$start + $direction * $index * $step}]
    switch $edge {
      west  { place_pin -pin_name $pin -layer M4 -location [list 0 $position] -pin_size {0.3 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $die_width $position] -pin_size {0.3 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer M5 -location [list $position $die_height] -pin_size {0.024 0.3} -force_to_die_boundary }
    }
    incr index
  }
  utl::info FLW 203 "$count pins on the $edge edge from [format %.2f $first] to [format %.2f $last] um"
}

set middle_x [expr {$die_width / 2}]

# find the lane strips and the central channel
source [file join [file dirname [info script]] strips.tcl]
set core [$block getCoreArea]
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
lassign [lane_strips [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}] \
  $bank_height] south_y north_y north_top
set channel_y [expr {($south_y + $bank_height + $north_y) / 2}]

# West edge: DMA data halves north and south of the grant and DMA control
# The control pins face the central channel, where the walkers are.
set west_control [port_list $block {dma_valid dma_ready dma_addr grant_valid grant_ready grant_desc}]
set dma_high [lrange [port_bits $block dma_data] 0 127]
set dma_low [lrange [port_bits $block dma_data] 128 255]
spread_pins $dma_high west [expr {$die_height - $edge_margin}] [expr {$channel_y + 32}]
spread_pins $west_control west [expr {$channel_y + 30}] [expr {$channel_y - 30}]
spread_pins $dma_low west [expr {$channel_y - 32}] $edge_margin

# East edge: encoder links in lane order, lane 0 northmost
# Each lane's pins face its own strip, so that its packer and output stage
# sit between its bank read pins and its encoder pins: lanes 0 and 1 share
# the north strip, lane 2 has the south strip.
set north_span [expr {($die_height - $edge_margin - $north_top - 1) / 2}]
set lane_spans [list \
  [list [expr {$die_height - $edge_margin}] [expr {$die_height - $edge_margin - $north_span + 1}]] \
  [list [expr {$north_top + 1 + $north_span - 1}] [expr {$north_top + 1}]] \
  [list [expr {$south_y - 1}] $edge_margin]]
foreach lane {0 1 2} span $lane_spans {
  if {[$block findBTerm enc${lane}_valid] eq "NULL"} {
    utl::error FLW 204 "encoder lane $lane has no pins"
  }
  set lane_pins [port_list $block [list enc${lane}_valid enc${lane}_ready enc${lane}_sop enc${lane}_eop \
    enc${lane}_bytes enc${lane}_tag enc${lane}_data]]
  spread_pins $lane_pins east {*}$span
}
if {[$block findBTerm enc3_valid] ne "NULL"} {
  utl::error FLW 205 "the east edge is laid out for three lanes"
}

# North edge: register port, clocks and resets, scan
set register_pins [port_list $block {cfg_req cfg_we cfg_ack cfg_addr cfg_wdata cfg_rdata}]
spread_pins $register_pins north $edge_margin [expr {$middle_x - 8}]
spread_pins [port_list $block {cfg_rst_n cfg_clk core_clk core_rst_n}] north [expr {$middle_x - 3}] [expr {$middle_x + 3}]
spread_pins [port_list $block {scan_en scan_in scan_out}] north [expr {$middle_x + 8}] [expr {$die_width - $edge_margin}]
