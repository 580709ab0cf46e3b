# Implementation flow targets

QMUX_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
QMUX_ROOT_DIR := $(abspath $(QMUX_FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(QMUX_ROOT_DIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/qmux/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/qmux/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, so flops must map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Runs repeat exactly only at a fixed thread count.
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(QMUX_FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

.PHONY: synth floorplan place-gp place floorplan-check place-timing place-route place-pictures

# The flops become scan flops in the netlist itself, ahead of the first
# step that reads the constraints.
synth:
	$(ORFS) $(FLOW_RESULTS)/1_2_yosys.v
	if grep -q DFFHQN $(FLOW_RESULTS)/1_2_yosys.v; then \
	  $(ORFS) run RUN_SCRIPT=$(QMUX_FLOW_DIR)/scan_netlist.tcl; fi
	$(ORFS) synth
	python3 $(QMUX_FLOW_DIR)/outline.py $(FLOW_REPORTS)/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan

place-gp: synth
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place: synth
	$(ORFS) place

floorplan-check:
	openroad -python -exit $(QMUX_ROOT_DIR)/scripts/check_floorplan.py \
	  --db $(FLOW_RESULTS)/3_3_place_gp.odb --config $(QMUX_FLOW_DIR)/config.mk

# Timing, a global route and pictures of the detailed placement
place-timing:
	env TIMING_DB=3_place.odb $(ORFS) run RUN_SCRIPT=$(QMUX_FLOW_DIR)/timing.tcl
	python3 $(QMUX_FLOW_DIR)/triage.py $(FLOW_REPORTS)/qmux_3_place_setup_registers.json
	for report in setup setup_inputs setup_outputs; do \
	  python3 $(QMUX_FLOW_DIR)/triage.py $(FLOW_REPORTS)/qmux_3_place_$$report.json; done

place-route:
	env TIMING_DB=3_place.odb $(ORFS) run RUN_SCRIPT=$(QMUX_FLOW_DIR)/route_estimate.tcl

PICTURES ?= $(FLOW_REPORTS)/qmux_3_place
place-pictures:
	env QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_PREFIX=$(PICTURES) \
	  openroad -gui -no_splash $(QMUX_FLOW_DIR)/picture.tcl
	for picture in layout congestion; do convert $(PICTURES)_$$picture.png -colors 64 $(PICTURES)_$$picture.png; done
