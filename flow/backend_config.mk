# Quetzal-MUX back-end settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Scan
# The chains are stitched by location once the flops are placed, and the
# ties and spares are in.
export POST_GLOBAL_PLACE_TCL = $(QMUX_FLOW)/post_global_place_scan.tcl
export QMUX_FLOW_SDC = $(QMUX_ROOT)/constraints/qmux_flow.sdc
export QMUX_SCAN_SDC = $(QMUX_ROOT)/constraints/qmux_scan.sdc

# Clock tree
export PRE_CTS_TCL = $(QMUX_FLOW)/cts_macros.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(QMUX_FLOW)/post_cts.tcl

# Global route
# Timing is repaired after the tree. The repair after global routing is
# skipped, and its figures are read from the route's own report.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 30

# Final report
export PRE_FINAL_REPORT_TCL = $(QMUX_FLOW)/final_layers.tcl
