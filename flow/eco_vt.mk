# Quetzal-MUX threshold-voltage swap on the final routed database

ECO_VT_BASE ?= eco
ECO_VT_VARIANT ?= eco_vt
ECO_VT_BASE_RESULTS = $(FLOW_WORK)/results/asap7/qmux/$(ECO_VT_BASE)
ECO_VT_RESULTS = $(FLOW_WORK)/results/asap7/qmux/$(ECO_VT_VARIANT)
ECO_VT_REPORTS = $(FLOW_WORK)/reports/asap7/qmux/$(ECO_VT_VARIANT)

# Sign-off's parasitics of the base database: the parasitics folder of a
# signoff run on the base variant, with its own --out
ECO_VT_PARASITICS ?=

# Setup margin (ps): wires and places stay as they are, so the parasitics
# stay sign-off's own and the flow's timing of the swapped cells is
# sign-off's but for the timer's reduction of the wires; in runs r30 and
# r31 the flow's worst setup slack on sign-off's parasitics and sign-off's
# own agreed to 0.1 ps.
ECO_VT_SETUP_MARGIN ?= 3

# A swap may not take the worst hold slack (ps) below this floor, or below
# its value before the swap where that is lower, nor add an endpoint under it
ECO_VT_HOLD_FLOOR ?= 2

# Hold target (ps): the hold swaps work on the paths under it. The session
# times the slow and fast corners alone; sign-off times the typical one
# too, where run r32's hold was +0.8 ps on a path that missed by 2.4 ps at
# FF, so the target lies over the floor.
ECO_VT_HOLD_TARGET ?= 3

ECO_VT_MAKE = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BACKEND_DIR)/backend_config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VT_VARIANT) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

.PHONY: eco-vt eco-vt-bad

# The scan chain list names each flop's master: give the swapped flops
# their new one. The swap list escapes brackets, the chain list does not.
define eco_vt_chains
awk 'NR == FNR { if ($$0 !~ /^#/ && NF == 3) { name = $$1; gsub(/\\/, "", name); master[name] = $$3 }; next } \
  !/^#/ && ($$3 in master) { $$4 = master[$$3] } { print }' \
  $(ECO_VT_REPORTS)/eco_vt_changes.txt $(ECO_VT_BASE_RESULTS)/scan_chains.txt > $(ECO_VT_RESULTS)/scan_chains.txt
endef

# Swap the drivers of pins over the slew limit, the cells on the paths under
# the setup margin and those on the paths under the hold target, then write the final report,
# GDS and timing of the variant. Cells, places and wires are the base's.
eco-vt:
	@test -n "$(ECO_VT_PARASITICS)" || { echo "eco-vt: give sign-off's parasitics folder as ECO_VT_PARASITICS"; exit 1; }
	@test "$(abspath $(ECO_VT_RESULTS))" != "$(abspath $(ECO_VT_BASE_RESULTS))" || \
	  { echo "eco-vt: ECO_VT_VARIANT must differ from ECO_VT_BASE"; exit 1; }
	@test -f $(ECO_VT_BASE_RESULTS)/6_final.odb || { echo "eco-vt: no $(ECO_VT_BASE_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(ECO_VT_RESULTS) $(ECO_VT_REPORTS)
	rm -f $(ECO_VT_RESULTS)/6_1_fill.* $(ECO_VT_RESULTS)/6_final.* $(ECO_VT_REPORTS)/eco_vt*
	cp $(ECO_VT_BASE_RESULTS)/1_2_yosys.v $(ECO_VT_BASE_RESULTS)/scan_chains.txt $(ECO_VT_RESULTS)/
	env ECO_VT_BASE_DB=$(ECO_VT_BASE_RESULTS)/6_final.odb ECO_PARASITICS=$(abspath $(ECO_VT_PARASITICS)) \
	  'ECO_CORNERS=$(ECO_CORNERS)' ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_FLOOR=$(ECO_VT_HOLD_FLOOR) ECO_VT_HOLD_TARGET=$(ECO_VT_HOLD_TARGET) \
	  ECO_VT_OUTPUT=$(ECO_VT_RESULTS)/6_1_fill.odb \
	  $(ECO_VT_MAKE) NUM_CORES=2 run RUN_SCRIPT=$(BACKEND_DIR)/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	test -f $(ECO_VT_RESULTS)/6_1_fill.odb
	$(eco_vt_chains)
	cp $(ECO_VT_RESULTS)/6_1_fill.sdc $(ECO_VT_RESULTS)/6_final.sdc
	$(ECO_VT_MAKE) NUM_CORES=2 do-6_report do-gds
	$(MAKE) --no-print-directory route-timing BACKEND_VARIANT=$(ECO_VT_VARIANT) BACKEND_CORES=2 TIMING_DB=6_final.odb
	cat $(ECO_VT_REPORTS)/eco_vt.txt
	cat $(ECO_VT_REPORTS)/qmux_6_final_summary.txt

# The swap must stop on parasitics that miss one routed net, as the ECO
# round does (eco-bad): the first net of each corner's file is left out.
ECO_VT_BAD = $(QMUX_ROOT_DIR)/build/ecowork/vt_bad
eco-vt-bad:
	@test -n "$(ECO_VT_PARASITICS)" || { echo "eco-vt-bad: give sign-off's parasitics folder as ECO_VT_PARASITICS"; exit 1; }
	rm -rf $(ECO_VT_BAD) && mkdir -p $(ECO_VT_BAD)/parasitics
	for name in $(ECO_SPEF_NAMES); do \
	  awk '/^\*D_NET/ && !dropped { skip = 1; dropped = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	    $(ECO_VT_PARASITICS)/$$name.spef > $(ECO_VT_BAD)/parasitics/$$name.spef; \
	  test $$(grep -c '^\*D_NET' $(ECO_VT_BAD)/parasitics/$$name.spef) -eq \
	    $$(( $$(grep -c '^\*D_NET' $(ECO_VT_PARASITICS)/$$name.spef) - 1 )) || exit 1; done
	if $(MAKE) --no-print-directory eco-vt FLOW_WORK=$(ECO_VT_BAD)/flow ECO_VT_BASE_RESULTS=$(abspath $(ECO_VT_BASE_RESULTS)) \
	    ECO_VT_PARASITICS=$(ECO_VT_BAD)/parasitics > $(ECO_VT_BAD)/eco_vt.log 2>&1; then \
	  echo "eco-vt-bad: parasitics without a net passed"; exit 1; fi
	grep 'FLW-0859.*routed nets without parasitics' $(ECO_VT_BAD)/eco_vt.log
	@echo "eco-vt-bad: parasitics without a net stopped the swap, as they must"
