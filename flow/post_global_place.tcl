# After global placement

set flow_dir [file dirname [info script]]
source $flow_dir/scan_ties.tcl
source $flow_dir/spares.tcl
