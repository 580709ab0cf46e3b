# Quetzal-MUX back-end targets

BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BACKEND_VARIANT ?= route
BACKEND_RESULTS = $(FLOW_WORK)/results/asap7/qmux/$(BACKEND_VARIANT)
BACKEND_REPORTS = $(FLOW_WORK)/reports/asap7/qmux/$(BACKEND_VARIANT)

# Every step runs on 8 threads but the detailed route, which runs on 12: its
# first two passes took 105 minutes at 12 threads in run r11. The thread
# counts are fixed, so that a run repeats.
BACKEND_CORES = 8
BACKEND_ROUTE_CORES = 12
BACKEND_MAKE = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BACKEND_DIR)/backend_config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(BACKEND_VARIANT) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
BACKEND_ORFS = $(BACKEND_MAKE) NUM_CORES=$(BACKEND_CORES)

# Time one database of the variant at both corners.
backend_timing = env TIMING_DB=$(1) $(BACKEND_ORFS) run RUN_SCRIPT=$(BACKEND_DIR)/route_timing.tcl \
  RUN_LOG_NAME_STEM=qmux_$(basename $(1))_timing

.PHONY: backend-synth route-grt route gds route-timing route-pictures

# Synthesis is the flow's own, built in the back-end variant.
backend-synth:
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(BACKEND_VARIANT)

# Placement with scan, clock tree and global route
route-grt: backend-synth
	$(BACKEND_ORFS) grt
	$(call backend_timing,5_1_grt.odb)

# Detailed route
route: route-grt
	$(BACKEND_MAKE) NUM_CORES=$(BACKEND_ROUTE_CORES) route
	$(call backend_timing,5_route.odb)

# Fill, final report and GDS
gds: route
	$(BACKEND_ORFS) finish
	$(call backend_timing,6_final.odb)

TIMING_DB ?= 6_final.odb
route-timing:
	$(call backend_timing,$(TIMING_DB))

# Layout and congestion pictures of one database
ROUTE_PICTURES ?= $(BACKEND_REPORTS)/qmux_$(basename $(TIMING_DB))
route-pictures:
	env QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BACKEND_RESULTS)/$(TIMING_DB) PICTURE_PREFIX=$(ROUTE_PICTURES) \
	  openroad -gui -no_splash $(BACKEND_DIR)/picture.tcl
	for picture in layout congestion; do \
	  convert $(ROUTE_PICTURES)_$$picture.png -colors 64 $(ROUTE_PICTURES)_$$picture.png; done
	env PICTURE_DB=$(BACKEND_RESULTS)/$(TIMING_DB) PICTURE_PREFIX=$(ROUTE_PICTURES) \
	  openroad -no_init -exit $(BACKEND_DIR)/module_map.tcl
	env DENSITY_DB=$(BACKEND_RESULTS)/$(TIMING_DB) openroad -no_init -exit $(BACKEND_DIR)/density_squares.tcl \
	  | tee $(ROUTE_PICTURES)_density.txt
