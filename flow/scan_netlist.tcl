# Scan netlist

# read the libraries and the Yosys netlist
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
read_verilog $netlist
link_design $::env(DESIGN_NAME)

# Swap here, before any constraint is read, because the timer drops the
# exceptions of an instance that is destroyed and would then write them out
# without their objects.
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain == 0} {
  utl::info FLW 305 "$netlist has no plain flops left"
} else {
  source [file dirname [info script]]/scan_swap.tcl
  write_verilog $netlist
}
