# Macro clock advance

# Return the clock pins of the registers that drive a macro's address, data
# and control inputs, through buffers and inverters, as the target check
# traces them.
proc issue_clock_pins {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr_in|wd_in|we_in|ce_in)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set level 0} {$level < 16} {incr level} {
      set drivers [lmap driver [$net getITerms] {
        if {[$driver isOutputSignal]} { set driver } else { continue }
      }]
      if {[llength $drivers] != 1} {
        break
      }
      set inst [[lindex $drivers 0] getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] [$inst findITerm CLK]
        break
      }
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
        break
      }
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  return [dict values $found]
}

# Return the early or late rise arrival of a pin's clock at a corner, in ps.
proc clock_arrival {iterm corner side} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  foreach {key time} $times {
    lassign $key clock scene edge
    if {$scene eq $corner && $edge eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  utl::error FLW 824 "no $side clock arrival at [[$iterm getInst] getName] at $corner"
}

# Return the least advance of a macro clock over its issue registers at a corner.
proc macro_advance {corner} {
  sta::worst_slack_cmd max
  set least ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_time [clock_arrival [$inst findITerm clk] $corner max]
    foreach clock [issue_clock_pins $inst] {
      set advance [expr {[clock_arrival $clock $corner min] - $macro_time}]
      if {$least eq "" || $advance < [lindex $least 0]} {
        set least [list $advance [$inst getName]]
      }
    }
  }
  return $least
}

# Return the clock pins of the registers that take a macro's read data,
# through buffers and inverters.
proc read_clock_pins {macro} {
  set found [dict create]
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] [$inst findITerm CLK]
      } elseif {$level < 16 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return [dict values $found]
}

# Return the largest lead of a macro clock over its read registers at a corner.
proc read_lead {corner} {
  sta::worst_slack_cmd max
  set most ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_time [clock_arrival [$inst findITerm clk] $corner min]
    foreach clock [read_clock_pins $inst] {
      set lead [expr {[clock_arrival $clock $corner max] - $macro_time}]
      if {$most eq "" || $lead > [lindex $most 0]} {
        set most [list $lead [$inst getName]]
      }
    }
  }
  return $most
}
