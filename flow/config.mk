# Quetzal-MUX flow settings

QMUX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
QMUX_FLOW := $(QMUX_ROOT)/flow

# Design
export DESIGN_NAME = qmux
export DESIGN_NICKNAME = qmux
export PLATFORM = asap7

export VERILOG_FILES = $(QMUX_ROOT)/rtl/qmux_pkg.sv \
                       $(filter-out %/qmux_pkg.sv,$(sort $(wildcard $(QMUX_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(QMUX_ROOT)/constraints/qmux_flow.sdc

# Libraries
# The first Vt gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The fakeram macros ship one typical view only. The same view is loaded at
# both corners, so every path through a macro is an estimate.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# An empty adder map keeps ripple FA/HA cells out, and the Kogge-Stone
# carry map that the flow adds then gives the fast adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Ties are split by location after global placement (flow/scan_ties.tcl),
# not at the floorplan, where the scan inputs would get one tie each.
export SKIP_REPAIR_TIE_FANOUT = 1

# Floorplan
# The die is twice as tall as wide. The width is derived by flow/outline.py
# from the first synthesis, with spares and macros at 52% of the core.
export QMUX_DIE_WIDTH ?= 155.52
QMUX_DIE_HEIGHT = $(shell echo "2 * $(QMUX_DIE_WIDTH)" | bc)
QMUX_CORE_MARGIN = 2.16
export DIE_AREA = 0 0 $(QMUX_DIE_WIDTH) $(QMUX_DIE_HEIGHT)
export CORE_AREA = $(QMUX_CORE_MARGIN) $(QMUX_CORE_MARGIN) \
                   $(shell echo "$(QMUX_DIE_WIDTH) - $(QMUX_CORE_MARGIN)" | bc) \
                   $(shell echo "$(QMUX_DIE_HEIGHT) - $(QMUX_CORE_MARGIN)" | bc)

export FOOTPRINT_TCL = $(QMUX_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(QMUX_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(QMUX_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The initial placement has settled after five rounds, and each further
# round costs about half a minute at this size.
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -initial_place_max_iter 5

# The routability mode reruns the placer from snapshots until its estimate
# settles, which doubled the placement time without clearing the estimate.
# A global route of the placement without it has no overflow.
export GPL_ROUTABILITY_DRIVEN = 0

# The bank read registers are held in columns beside their macros while the
# placer runs (flow/read_columns.tcl).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(QMUX_FLOW)/read_columns.tcl
export POST_GLOBAL_PLACE_TCL = $(QMUX_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(QMUX_FLOW)/fanout_trees.tcl

# Reports
# The placement timing is reported by flow/timing.tcl, so the stock metrics
# are left out to save half a minute a stage.
export SKIP_REPORT_METRICS = 1

# Timing repair (ps)
# Repair hold 20 ps past zero, to cover the difference between the flow's
# parasitic estimate and the extraction at sign-off.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
