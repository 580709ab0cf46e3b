# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Follow a clock net back through buffers and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# collect the scan flops in serpentine order
# Strips of 5 um run from the north edge, west to east and back, so that
# the chains follow the placement and each covers one band of the die.
set strip [expr {5 * $dbu}]
set top [[$block getCoreArea] yMax]
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk cfg_clk}} {
    utl::error FLW 801 "[$inst getName] is clocked from '$clock', not core_clk or cfg_clk"
  }
  dict set clock_of $inst $clock
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {($top - [$box yMax]) / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -dictionary -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set order [lmap entry $flops {lindex $entry 3}]

# size the chains
set total [llength $order]
set base_length [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set starts {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend starts $start
  incr start [expr {$base_length + ($chain < $extra)}]
}
lappend starts $total

# gather the cfg_clk flops
# Keep them together inside one chain, never at its head or tail, so that
# one lockup latch serves and the scan ports only meet core_clk flops.
set cfg_flops {}
set core_order {}
set first_cfg -1
foreach inst $order {
  if {[dict get $clock_of $inst] eq "cfg_clk"} {
    if {$first_cfg < 0} {
      set first_cfg [llength $core_order]
    }
    lappend cfg_flops $inst
  } else {
    lappend core_order $inst
  }
}
set cfg_count [llength $cfg_flops]

# keep a synchronizer's first stage off the end of the cfg_clk flops
# The lockup latch follows the last of them, and sign-off's crossing check
# allows a first stage to feed nothing but its second stage and the next
# flop of the chain (run r18: cfg_chain.first_stage fed scan_lockup_0).
set last [expr {$cfg_count - 1}]
while {$last > 0 && [string match *first_stage* [[lindex $cfg_flops $last] getName]]} {
  set cfg_flops [lreplace $cfg_flops [expr {$last - 1}] $last \
    [lindex $cfg_flops $last] [lindex $cfg_flops [expr {$last - 1}]]]
  incr last -1
}
if {$cfg_count > 0} {
  for {set chain 0} {[lindex $starts [expr {$chain + 1}]] <= $first_cfg} {incr chain} {}
  set low [expr {[lindex $starts $chain] + 1}]
  set high [expr {[lindex $starts [expr {$chain + 1}]] - $cfg_count - 1}]
  set first_cfg [expr {max($low, min($high, $first_cfg))}]
  set order [concat [lrange $core_order 0 [expr {$first_cfg - 1}]] $cfg_flops \
    [lrange $core_order $first_cfg end]]
}

# split the order into chains
# A chain must not end on the first stage of a synchronizer, so such a tail
# changes places with the flop before it.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
  set last [expr {[llength $members] - 1}]
  while {[string match *first_stage* [[lindex $members $last] getName]]} {
    set members [lreplace $members [expr {$last - 1}] $last \
      [lindex $members $last] [lindex $members [expr {$last - 1}]]]
    incr last -1
  }
  lappend chains $members
}

# find the scan ports
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set output_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set cfg_clock_net [[$block findBTerm cfg_clk] getNet]
proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 802 "scan port $name not found"
  }
  return $bterm
}

# stitch each chain from its scan input to its scan output
# SDFH has only QN, so every flop inverts the shifted data.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position instance master clock (SI of each cell is driven by QN or Q of the one before)"
set latches 0
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [scan_port $block "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $input connect $net
  }
  set previous_clock core_clk
  set position 0
  foreach inst [lindex $chains $chain] {
    set clock [dict get $clock_of $inst]

    # latch the data where the chain passes from cfg_clk to core_clk
    if {$previous_clock eq "cfg_clk" && $clock eq "core_clk"} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$latches]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $cfg_clock_net
      set net [odb::dbNet_create $block scan_lockup_${latches}_q]
      [$latch findITerm Q] connect $net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $listing "$chain $position [string map {\\ {}} [$latch getName]] [$lockup_master getName] cfg_clk"
      incr position
      incr latches
    }

    # move SI off its tie
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne "NULL"} {
      lappend tie_nets $old_net
      $scan_input disconnect
    }
    $scan_input connect $net
    puts $listing "$chain $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $clock"
    incr position

    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$position]
      $output connect $net
    }
    set previous_clock $clock
  }

  # drive the scan output from the tail through a buffer, in place of its tie
  # The port buffers are made before the chains exist, so a chain whose
  # tail also drives logic met its port with no buffer between (run r18:
  # scan_out[1] and scan_out[2]).
  set output [scan_port $block "scan_out\[$chain\]"]
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    lappend tie_nets $old_net
  }
  set buffer [odb::dbInst_create $block $output_buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $net
  lassign [[lindex [lindex $chains $chain] end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $output connect $net
  utl::info FLW 803 "scan chain $chain: [llength [lindex $chains $chain]] flops, tail [[lindex [lindex $chains $chain] end] getName]"
}
close $listing

# remove the ties that no longer drive anything
set removed 0
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach tie $ties {
    if {![regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
      utl::error FLW 804 "[$net getName] lost its loads but is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
    incr removed
  }
  odb::dbNet_destroy $net
}
utl::info FLW 805 "stitched $total flops into $chain_count chains with $cfg_count cfg_clk flops and $latches lockup latch, removed $removed ties"
