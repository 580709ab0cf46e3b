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
close $summary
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
