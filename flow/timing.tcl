# Placement timing reports

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB) 2_floorplan.sdc
estimate_parasitics -placement

set prefix $::env(REPORTS_DIR)/qmux_[file rootname $::env(TIMING_DB)]

# worst paths for the triage
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format json > ${prefix}_setup.json
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 1000 -endpoint_path_count 1 -format json > ${prefix}_setup_registers.json
report_checks -path_delay max -from [get_ports {grant_* dma_* enc*_ready cfg_* core_rst_n scan_in*}] \
  -group_path_count 400 -endpoint_path_count 1 -format json > ${prefix}_setup_inputs.json
report_checks -path_delay max -to [all_outputs] \
  -group_path_count 400 -endpoint_path_count 1 -format json > ${prefix}_setup_outputs.json
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format json > ${prefix}_hold.json

# summary
report_worst_slack -max -digits 1 > ${prefix}_summary.txt
report_tns -max -digits 1 >> ${prefix}_summary.txt
report_worst_slack -min -digits 1 >> ${prefix}_summary.txt
report_tns -min -digits 1 >> ${prefix}_summary.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_worst.txt
utl::info FLW 601 "timing reports in ${prefix}_*"
