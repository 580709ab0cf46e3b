# Netlist for the scan shift simulation

read_db $::env(SCAN_SHIFT_DB)
set block [ord::get_db_block]

# list the masters without signal pins
# Fill, taps and decap have no simulation model and carry no logic.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# count what is left out
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
puts "write_netlist: [llength [$block getInsts]] instances, $removed physical-only left out"

write_verilog -remove_cells $physical_only $::env(SCAN_SHIFT_NETLIST)
puts "write_netlist: wrote $::env(SCAN_SHIFT_NETLIST)"
