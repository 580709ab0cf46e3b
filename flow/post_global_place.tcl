# After global placement

set flow_dir [file dirname [info script]]
source $flow_dir/scan_ties.tcl
source $flow_dir/spares.tcl

# release the bank read registers that the placer held in their columns
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string first ".u_bank.read_data" [$inst getName]] > 0} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 875 "released $released bank read registers"
