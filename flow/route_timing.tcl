# Timing of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(TIMING_DB)]
load_design $::env(TIMING_DB) $stage.sdc
set_propagated_clock [all_clocks]
set prefix $::env(REPORTS_DIR)/qmux_$stage

# estimate the global routes, or extract the detailed ones
# One extraction serves both corners, read for each, so that the fast
# corner does not keep the slow corner's annotation.
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}.spef
  foreach corner {WC BC} {
    read_spef -corner $corner ${prefix}.spef
  }
}

# summary at both corners
set summary [open ${prefix}_summary.txt w]
foreach corner {WC BC} {
  foreach delay {max min} {
    set scene [sta::find_scene $corner]
    set slack [sta::worst_slack_scene $scene $delay]
    set tns [sta::total_negative_slack_scene_cmd $scene $delay]
    puts $summary [format "%s %s worst %.1f ps tns %.2f ns" $corner $delay \
      [sta::time_sta_ui $slack] [expr {[sta::time_sta_ui $tns] / 1000.0}]]
  }
}
foreach delay {max min} {
  puts $summary "$delay violating endpoints [sta::endpoint_violation_count $delay]"
}

# count hold cells by type, and the area with spares
set hold_cells [dict create]
set cell_area 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match hold* [$inst getName]]} {
    dict incr hold_cells [$master getName]
  }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
dict for {master count} $hold_cells {
  puts $summary "hold cells $master $count"
}
puts $summary [format "hold cells %d" [tcl::mathop::+ 0 {*}[dict values $hold_cells]]]
puts $summary [format "utilization with spares, taps and macros %.2f%%" [expr {100 * $cell_area / $core_area}]]

# macro clock advance and the read registers' lag
source [file join [file dirname [info script]] clock_advance.tcl]
source /opt/signoff/sdc.tcl
foreach corner {BC WC} {
  lassign [macro_advance $corner] advance macro
  puts $summary [format "%s macro clock advance %.1f ps at %s" $corner $advance $macro]
  lassign [read_lead $corner] lead macro
  puts $summary [format "%s read registers up to %.1f ps after %s" $corner $lead $macro]
}

# spread of the port registers' clock
source [file join [file dirname [info script]] port_clock.tcl]
set port_clocks [port_register_clocks]
foreach corner {BC WC} {
  puts $summary [port_spread "port registers" $port_clocks $corner]
}
close $summary

# setup and hold on the encoder ready paths
set ready_report ${prefix}_ready.txt
file delete -force $ready_report
foreach lane {0 1 2} {
  report_checks -path_delay max -corner WC -from [get_ports enc${lane}_ready] -format end >> $ready_report
  report_checks -path_delay min -corner BC -from [get_ports enc${lane}_ready] -format end >> $ready_report
}
report_checks -path_delay max -corner WC -from [get_ports enc*_ready] -format full_clock_expanded -digits 1 \
  >> $ready_report

# setup and hold on the encoder outputs
foreach lane {0 1 2} {
  set outputs [get_ports "enc${lane}_valid enc${lane}_data* enc${lane}_sop enc${lane}_eop enc${lane}_bytes* enc${lane}_tag*"]
  report_checks -path_delay max -corner WC -to $outputs -format end >> $ready_report
  report_checks -path_delay min -corner BC -to $outputs -format end >> $ready_report
}
report_checks -path_delay max -corner WC -to [get_ports enc*] -format full_clock_expanded -digits 1 \
  >> $ready_report
utl::info FLW 831 "summary in ${prefix}_summary.txt"

# worst paths and macro hold
report_checks -path_delay max -corner WC -format full_clock_expanded -digits 1 > ${prefix}_setup.txt
report_checks -path_delay max -corner WC -group_path_count 50 -endpoint_path_count 1 -format end >> ${prefix}_setup.txt
report_checks -path_delay min -corner BC -format full_clock_expanded -digits 1 > ${prefix}_hold.txt
report_checks -path_delay min -corner BC -group_path_count 50 -endpoint_path_count 1 -format end >> ${prefix}_hold.txt
set macros [get_cells -filter "ref_name =~ fakeram*" *]
report_checks -path_delay min -corner BC -to $macros -group_path_count 20 -endpoint_path_count 1 \
  -format end > ${prefix}_macro_hold.txt
report_clock_skew > ${prefix}_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
utl::info FLW 832 "paths in ${prefix}_*.txt"
