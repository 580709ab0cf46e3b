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
# The H-tree is built without moving its branch points out of the macros
# (the detailed placer moves the buffers to the nearest row). With the
# default, level-4 buffers of the register tree were pushed into the channel
# between the bank rows, up to 130 um from their leaves (run r09), and the
# free registers' clock spread over 240 ps at SS.
# The gated branches are balanced by level against the free ones. Without
# it, the bank read registers behind their read gates were clocked up to
# 270 ps after the macros at SS (run r13, after the tree), and hold after
# the tree missed on 3,725 endpoints, which the repair fixed with delay cells.
# The tree keeps its dummy loads. Without them (runs r22 and r24) global
# route needed 719 fewer hold cells, but lane 2's packer stage registers,
# behind their gate on the root tree, were clocked about 58 ps earlier, and
# setup missed by 55.5 ps at SS in sign-off, where r21 with them missed by
# 1.0 ps on the same placement. The dummy load that gave r21's worst VSS drop
# stood at a rail end; such cells are now kept near the rails' stacks
# (flow/post_cts.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -no_obstruction_aware \
  -balance_levels
export POST_CTS_TCL = $(QMUX_FLOW)/post_cts.tcl

# Hold margin (ps)
# A scan step between two flops on one leaf of the tree has about 16 ps of
# hold slack at FF with no buffer, and the chains are reordered along the
# leaves (flow/scan_reorder.tcl). The 20 ps margin of the placement would put
# a buffer on nearly every step; 10 ps leaves those steps alone and still
# covers the difference between the flow's parasitic estimate and the
# extraction on the short scan wires.
export HOLD_SLACK_MARGIN = 10

# Global route
# Timing is repaired again with the global routes' parasitics: slew on the
# long scan hops and hold. At SS the macros are clocked about 250 ps ahead of
# the bank read registers once the clock wires are routed, and the read data
# (the macro's typical clock-to-output, derated) missed hold by up to 55 ps
# with the repair after the tree alone (run r10).
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed route
# The spare gates' supply pins, which global_connect skips, are connected
# before the route (flow/supplies.tcl).
export PRE_DETAIL_ROUTE_TCL = $(QMUX_FLOW)/supplies.tcl
# At most 10 passes. In run r13 the first five passes took 2 hours 56
# minutes (28,961, 3,445, 2,481, 89 and 13 violations) and the 13 then stayed
# over later passes of several minutes each; the router writes its database
# only at its end, and 30 passes would have spent up to two hours more on
# them. What is left is for an ECO step on the routed database.
export DETAILED_ROUTE_END_ITERATION = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(QMUX_FLOW)/final_layers.tcl
