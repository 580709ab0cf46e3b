# Quetzal-MUX timing ECO

ECO_BASE ?= route
ECO_VARIANT ?= eco
ECO_BASE_RESULTS = $(FLOW_WORK)/results/asap7/qmux/$(ECO_BASE)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/qmux/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/qmux/$(ECO_VARIANT)
ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/qmux/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/qmux/$(ECO_VARIANT)

# Sign-off's parasitics of the base database: the parasitics folder of a
# signoff run on the base variant, with its own --out
ECO_PARASITICS ?=

# Each flow corner with the sign-off corner whose parasitics it reads
ECO_CORNERS = WC SS BC FF

# The route session runs on 12 threads, as the flow's detailed route, and
# every other step on 2. The counts are fixed, so that a round repeats.
ECO_ROUTE_CORES = 12
ECO_CORES = 2
ECO_ROUTE_END_ITERATION = 10

# Setup and hold margins (ps)
# The repair reads sign-off's own parasitics, so the margins cover only the
# new wires and the route of every net that follows. In run r28, with no
# setup margin and 3 ps of hold margin, that route left setup -0.7 ps at SS
# on one endpoint (lane 2's stage registers, as in r24) and hold -3.8 ps at
# FF on a scan path launched by a register on a new port clock branch,
# whose clock wires the repair had seen only as global routes.
#
# Run r29 repaired with 5 ps of setup and 5 ps of hold margin (and the port
# branches below): its route then left setup -7.1 ps at WC and hold
# -19.3 ps at BC on the flow's extraction, the hold on a scan path into a
# spare flop, because the repair had timed the new clock branches on their
# global routes.
#
# Run r30 (make signoff from a clean checkout, no setup margin, 3 ps of
# hold) left setup -0.5 ps at SS in sign-off on one endpoint, lane 2's
# word_read_q[0] to stage_data_q[11], which the repair had left at +1.3 ps
# on the changed nets' global routes and r26 met by 3.4 ps: the route of
# every net moves such a path by a few ps either way. The repair now aims
# 5 ps over setup, without the port branches that moved r29's capture
# clocks; hold keeps r26's and r30's 3 ps (r30: +2.5 ps at FF).
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 3

# Slew margin of the repair (percent of the limit)
# The route session routes every net again. In run r25 that left 6 pins at
# SS and 21 at FF over the 320 ps limit by up to 2.2%, after the round had
# cleared every slew miss on the global routes. The repair then aimed 10%
# under the limit; on run r25's routed database that repaired 45 nets with
# 47 buffers, where the round without a margin inserted 9, and run r26 left
# no pin over. In run r28 the same margin left 75 pins at SS up to 350.2 ps
# (9.4% over), all on one net of 145 loads (net9945, 123 um, driven by a
# BUFx10), which r26's route had kept under 309 ps: a new route of such a
# net moves its slew by 13%. Run r29 aimed 15% under the limit; the
# default stays r26's 10% (see the margins above).
ECO_SLEW_MARGIN ?= 10

# Port registers clocked more than ECO_PORT_LATE_PS (ps, at WC, in the
# measure of flow/port_clock.tcl) after their mean get a branch ahead of
# their level-4 net, and those more than ECO_PORT_EARLY_PS before it a
# branch one buffer below their leaf (flow/clock_ports.tcl), of buffers of
# type ECO_PORT_CLOCK_MASTER; "off" leaves the tree as it is.
# Sign-off's limit is 47.15 ps, from the mean arrival of all core_clk
# registers (378.6 ps at SS in run r28), where the flow's measure counts
# from the port registers' own mean. On run r28's final base and sign-off's
# parasitics, the flow's arrivals at WC gave sign-off's at SS as
# 0.952 x flow - 9.6 ps within 3.4 ps over all 1,337 port registers, so the
# port registers' mean lay 18.3 ps before that of all registers. The limits
# were set on the flow's measure from two registers: the grant descriptor
# registers (flow +90.0 ps, sign-off +66.7 ps in r26) and the first flop of
# scan chain 7 (flow -32.2 ps on the routed variant, sign-off -47.7 ps in
# r28). They take the grant descriptor registers with the few late
# registers beside them, the chain's first flop and most of lane 0's second
# output entry (sign-off -43.1 ps in r28), but not the DMA's input
# registers behind their clock gate (sign-off +28.1 ps), which a branch
# ahead of their level-4 buffer did not make earlier in run r28.
# Run r29 ran with ECO_PORT_LATE_PS=56 and ECO_PORT_EARLY_PS=25 (the
# values below); by default the step is off, as in run r26, the final base,
# since r29's round failed on the flow's timing (runs/r28_port_branches.rst).
ECO_PORT_LATE_PS ?= off
ECO_PORT_EARLY_PS ?= 25
ECO_PORT_CLOCK_MASTER ?= BUFx12f_ASAP7_75t_L

# Loads over the slew target (the limit less ECO_SLEW_MARGIN) that
# repair_design leaves get a buffer of type ECO_FAR_MASTER half way between
# their driver and their centre, with every load of the net within
# ECO_FAR_LOADS um (Manhattan) of that centre (flow/eco_split.tcl); "off"
# leaves them.
ECO_FAR_LOADS ?= off
ECO_FAR_MASTER ?= BUFx4f_ASAP7_75t_L

# What the round repairs: "all" (slew, capacitance, setup and hold),
# "design" (slew and capacitance alone) or "hold" (hold alone)
ECO_REPAIR ?= all

# The variant whose flow timing the round must not make worse (eco_compare.py)
ECO_COMPARE_BASE ?= $(ECO_BASE)

# How the round routes: "all" routes every signal net again in a session of
# its own on the edited design read from DEF, with its guides
# (flow/eco_route.tcl); "changed" routes only the changed nets, in the edit
# session itself, on the routed database, where the router sees every other
# wire as it is and may move it (a trial, run r33).
ECO_ROUTE_MODE ?= all
ECO_EDIT_CORES = $(if $(filter changed,$(ECO_ROUTE_MODE)),$(ECO_ROUTE_CORES),$(ECO_CORES))
# "changed": attempts of the edit session, each adding the net of the pin on
# which the last one stopped with DRT-1231
ECO_ROUTE_ATTEMPTS = 6

ECO_MAKE = env TMPDIR=/tmp ECO_REPAIR=$(ECO_REPAIR) ECO_ROUTE_MODE=$(ECO_ROUTE_MODE) ECO_FAR_LOADS=$(ECO_FAR_LOADS) ECO_FAR_MASTER=$(ECO_FAR_MASTER) ECO_PORT_LATE_PS=$(ECO_PORT_LATE_PS) ECO_PORT_EARLY_PS=$(ECO_PORT_EARLY_PS) ECO_PORT_CLOCK_MASTER=$(ECO_PORT_CLOCK_MASTER) ECO_BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) \
  'ECO_CORNERS=$(ECO_CORNERS)' $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BACKEND_DIR)/backend_config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
  SLEW_MARGIN=$(ECO_SLEW_MARGIN)

.PHONY: eco eco-bad eco-kept

# Repair, reroute and fill the base's routed database, then write the final
# report, GDS and timing of the ECO variant. The synthesis netlist and the
# scan order are the base's, since a round changes only buffers and sizes.
# The round fails if a negative worst slack of the flow's extraction got
# worse than the base's.
eco:
	@test -n "$(ECO_PARASITICS)" || { echo "eco: give sign-off's parasitics folder as ECO_PARASITICS"; exit 1; }
	@test "$(abspath $(ECO_RESULTS))" != "$(abspath $(ECO_BASE_RESULTS))" || \
	  { echo "eco: ECO_VARIANT must differ from ECO_BASE"; exit 1; }
	@test -f $(ECO_BASE_RESULTS)/6_final.odb || { echo "eco: no $(ECO_BASE_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_KEY) $(ECO_NOT_KEPT) $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* $(ECO_REPORTS)/eco_* $(ECO_OBJECTS)/eco_edited.*
	mkdir -p $(ECO_OBJECTS) $(ECO_REPORTS)
	cp $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_BASE_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	rm -f $(ECO_REPORTS)/eco_extra_pins.txt
	for attempt in $$(seq 1 $(if $(filter changed,$(ECO_ROUTE_MODE)),$(ECO_ROUTE_ATTEMPTS),1)); do \
	  env ECO_EDITED=$(ECO_OBJECTS)/eco_edited ECO_NETS=$(ECO_REPORTS)/eco_nets.txt \
	    ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_DRC=$(ECO_REPORTS)/eco_route_drc.rpt \
	    ECO_ANTENNAS=$(ECO_REPORTS)/eco_antennas.log ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	    ECO_EXTRA_PINS=$(ECO_REPORTS)/eco_extra_pins.txt \
	    $(ECO_MAKE) NUM_CORES=$(ECO_EDIT_CORES) run RUN_SCRIPT=$(BACKEND_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco_edit && break; \
	  test "$(ECO_ROUTE_MODE)" = changed || exit 1; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/6_eco_edit.log); \
	  test -n "$$pin" || exit 1; \
	  echo "eco: attempt $$attempt stopped on DRT-1231 at $$pin"; \
	  echo "$$pin" >> $(ECO_REPORTS)/eco_extra_pins.txt; \
	  test $$attempt -lt $(ECO_ROUTE_ATTEMPTS) || exit 1; \
	done
	if test "$(ECO_ROUTE_MODE)" = all; then \
	  env ECO_EDITED=$(ECO_OBJECTS)/eco_edited ECO_NETS=$(ECO_REPORTS)/eco_nets.txt \
	    ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_DRC=$(ECO_REPORTS)/eco_route_drc.rpt \
	    ECO_ANTENNAS=$(ECO_REPORTS)/eco_antennas.log ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	    $(ECO_MAKE) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(BACKEND_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route && \
	  grep 'FLW-0920' $(ECO_LOGS)/6_eco_route.log >> $(ECO_REPORTS)/eco_round.txt; fi
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) NUM_CORES=$(ECO_CORES) do-6_report do-gds
	$(MAKE) --no-print-directory route-timing BACKEND_VARIANT=$(ECO_VARIANT) BACKEND_CORES=$(ECO_CORES) TIMING_DB=6_final.odb
	echo "after route, the flow's extraction:" >> $(ECO_REPORTS)/eco_round.txt
	cat $(ECO_REPORTS)/qmux_6_final_summary.txt >> $(ECO_REPORTS)/eco_round.txt
	cat $(ECO_REPORTS)/eco_round.txt
	$(PYTHON) $(BACKEND_DIR)/eco_compare.py $(FLOW_WORK)/reports/asap7/qmux/$(ECO_COMPARE_BASE)/qmux_6_final_summary.txt \
	  $(ECO_REPORTS)/qmux_6_final_summary.txt | tee -a $(ECO_REPORTS)/eco_round.txt; \
	  test $${PIPESTATUS[0]} = 0 || { echo "the round is not kept" > $(ECO_NOT_KEPT); exit 1; }

# A round is run again only when its inputs' content changed: the flow's
# files that it reads, its settings, the base's database, netlist and scan
# order, sign-off's parasitics (without their date line), the flow scripts
# and the tool's version. `eco` removes the key when it starts, and
# eco-kept writes it when a round has passed, so that a key stands only
# beside the results of a complete, passing round from those inputs.
# A round that ran to its end but left the flow's timing worse than the
# base's writes ECO_NOT_KEPT; the key is then written as well, so that an
# unchanged round is not run again, and eco-kept fails on it each time, so
# that `make signoff` goes on from the base. A round that stopped on an
# error writes neither.
ECO_KEY = $(ECO_RESULTS)/eco_key.txt
ECO_NOT_KEPT = $(ECO_RESULTS)/eco_not_kept.txt
ECO_KEY_FILES = $(addprefix $(BACKEND_DIR)/,eco.mk eco.tcl eco_split.tcl eco_route.tcl eco_timing.tcl eco_compare.py \
  clock_advance.tcl port_clock.tcl clock_ports.tcl supplies.tcl route_timing.tcl backend_config.mk config.mk) \
  $(wildcard $(QMUX_ROOT_DIR)/constraints/*.sdc)
eco_key = { for file in $(ECO_KEY_FILES) $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/1_2_yosys.v \
    $(ECO_BASE_RESULTS)/scan_chains.txt; do sha256sum < $$file; done; \
  for file in $(ECO_PARASITICS)/*.spef; do grep -v '^\*DATE' $$file | sha256sum; done; \
  cat $(FLOW_HOME)/scripts/*.tcl | sha256sum; openroad -version; \
  echo '$(ECO_BASE) $(ECO_VARIANT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_PORT_LATE_PS)' \
    '$(ECO_PORT_EARLY_PS) $(ECO_PORT_CLOCK_MASTER) $(ECO_ROUTE_CORES) $(ECO_CORES) $(ECO_ROUTE_END_ITERATION)' \
    '$(ECO_REPAIR) $(ECO_ROUTE_MODE) $(ECO_ROUTE_ATTEMPTS) $(ECO_FAR_LOADS) $(ECO_FAR_MASTER) $(ECO_COMPARE_BASE)'; } | sha256sum | cut -d' ' -f1

eco-kept:
	@test -n "$(ECO_PARASITICS)" || { echo "eco-kept: give sign-off's parasitics folder as ECO_PARASITICS"; exit 1; }
	@test -f $(ECO_PARASITICS)/SS.spef || { echo "eco-kept: no $(ECO_PARASITICS)/SS.spef"; exit 1; }
	key=$$($(eco_key)); \
	if test -f $(ECO_KEY) && test "$$(cat $(ECO_KEY))" = "$$key" && test -f $(ECO_RESULTS)/6_final.odb; then \
	  echo "eco-kept: the round's inputs are unchanged (key $$key), so its results stand:"; \
	  cat $(ECO_REPORTS)/eco_round.txt; \
	  if test -f $(ECO_NOT_KEPT); then echo "eco-kept: that round is not kept"; exit 1; fi; \
	else \
	  $(MAKE) --no-print-directory eco && echo "$$key" > $(ECO_KEY) || \
	    { if test -f $(ECO_NOT_KEPT); then echo "$$key" > $(ECO_KEY); fi; exit 1; }; \
	fi

# The round must stop on parasitics that miss one routed net. The first net
# of each corner's file is left out.
ECO_BAD = $(QMUX_ROOT_DIR)/build/ecowork/bad
ECO_SPEF_NAMES = $(foreach pair,2 4 6 8,$(word $(pair),$(ECO_CORNERS)))
eco-bad:
	@test -n "$(ECO_PARASITICS)" || { echo "eco-bad: give sign-off's parasitics folder as ECO_PARASITICS"; exit 1; }
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/parasitics
	for name in $(ECO_SPEF_NAMES); do \
	  awk '/^\*D_NET/ && !dropped { skip = 1; dropped = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	    $(ECO_PARASITICS)/$$name.spef > $(ECO_BAD)/parasitics/$$name.spef; \
	  test $$(grep -c '^\*D_NET' $(ECO_BAD)/parasitics/$$name.spef) -eq \
	    $$(( $$(grep -c '^\*D_NET' $(ECO_PARASITICS)/$$name.spef) - 1 )) || exit 1; done
	if $(MAKE) --no-print-directory eco FLOW_WORK=$(ECO_BAD)/flow ECO_BASE_RESULTS=$(abspath $(ECO_BASE_RESULTS)) \
	    ECO_PARASITICS=$(ECO_BAD)/parasitics > $(ECO_BAD)/eco.log 2>&1; then \
	  echo "eco-bad: parasitics without a net passed"; exit 1; fi
	grep 'FLW-0859.*routed nets without parasitics' $(ECO_BAD)/eco.log
	@echo "eco-bad: parasitics without a net stopped the round, as they must"
