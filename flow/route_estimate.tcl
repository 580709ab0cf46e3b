# Global route estimate of a placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB) 2_floorplan.sdc
source $::env(FASTROUTE_TCL)

# Route without the clock tree, only to read the overflow. Congestion is
# reported, not repaired, so that the run ends on an overflowed design too.
set prefix $::env(REPORTS_DIR)/qmux_[file rootname $::env(TIMING_DB)]
global_route -congestion_report_file ${prefix}_congestion.rpt -allow_congestion -verbose
