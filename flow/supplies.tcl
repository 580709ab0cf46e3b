# Supply pins of held cells

# global_connect skips every cell marked dont_touch (ODB-0383), so the spare
# gates, which flow/spares.tcl holds, kept their VDD and VSS pins on no net
# (run r11: 2,349 cells, found by the sign-off grid check). Connect each
# supply pin that is on no net to the supply net of its kind, and keep the
# cell's mark. The rails reach the pins by abutment, so no wire changes.
set block [ord::get_db_block]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
dict for {type net} $supplies {
  if {$net eq "NULL"} {
    utl::error FLW 842 "no supply net for $type pins"
  }
}
set count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {![dict exists $supplies $type] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $supplies $type]
    $inst setDoNotTouch $held
    incr count
  }
}
utl::info FLW 841 "connected $count supply pins that global_connect skipped"
