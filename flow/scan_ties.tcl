# Local tie cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {10 * $dbu}]

# Synthesis gives one tie of each kind and the scan swap one for all scan
# inputs, so each serves loads all over the die. Give each 10 um tile of
# loads its own tie, placed at the centre of the loads.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [list $inst $iterm [$iterm getNet]]
      }
    }
  }
}

set count 0
foreach entry $tie_nets {
  lassign $entry shared_tie shared_pin shared_net
  set tie_master [$shared_tie getMaster]
  set tie_pin [[$shared_pin getMTerm] getName]

  # group the loads by tile
  set tiles [dict create]
  foreach iterm [$shared_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles [expr {$x / $tile}],[expr {$y / $tile}] $iterm
  }

  # make a tie for each tile
  dict for {key iterms} $tiles {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set tie [odb::dbInst_create $block $tie_master tie_local_$count]
    set net [odb::dbNet_create $block tie_local_net_$count]
    [$tie findITerm $tie_pin] connect $net
    $tie setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $tie setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }

  # remove the shared tie, unless it still drives output ports
  if {[llength [$shared_net getBTerms]] == 0} {
    odb::dbInst_destroy $shared_tie
    odb::dbNet_destroy $shared_net
  }
}
utl::info FLW 402 "replaced [llength $tie_nets] shared ties with $count local ones"
