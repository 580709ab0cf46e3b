# Quetzal-MUX block

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/qmux.toml
PYTHON ?= python3
NUM_CORES ?= 8

.PHONY: all test ci-checks unit-benches floorplan-check-bad-read lint model model-check model-check-bad docs-check floorplan-check-bad signoff clean

all: gds

# CI entry point (the README's test command): .ci/run installs and calls this
test: ci-checks

ci-checks:
	@echo "ci: reference model and cases"
	$(MAKE) model-check model-check-bad
	@echo "ci: documents"
	$(MAKE) docs-check
	@echo "ci: lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function
	@echo "ci: unit benches"
	$(MAKE) unit-benches
	@echo "ci: B1 bench, and the bench checks on planted faults"
	$(MAKE) bench-b1 bench-b1-bad bench-ce-bad
	@echo "ci: flow through global placement"
	$(MAKE) place-gp
	@echo "ci: early sign-off on the placed database"
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/ci/early
	@echo "ci: floorplan and scan targets"
	$(MAKE) floorplan-check floorplan-check-bad floorplan-check-bad-pins floorplan-check-bad-read
	$(MAKE) check-targets check-targets-bad CHECK_TARGETS_DB=$(FLOW_RESULTS)/3_3_place_gp.odb
	@echo "ci: four-state reset check of the synthesized netlist"
	$(MAKE) xcheck xcheck-bad

# RTL lint
lint:
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module qmux tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	  tb/models/ICGx1_ASAP7_75t_L.v $$($(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

# unit benches of the lane, the bank and list field and the control units,
# each with its runs on planted faults
unit-benches:
	bash tb/unit/lane_run.sh
	bash tb/unit/field_run.sh
	bash tb/unit/ctrl_run.sh

# reference model and committed cases
model-check:
	$(PYTHON) model/qmux_model.py --self-test
	$(PYTHON) model/check_cases.py

# the case check must fail on a corrupted copy
model-check-bad:
	rm -rf build/ci/bad_case && mkdir -p build/ci/bad_case
	cp -r tests/cases/small build/ci/bad_case/small
	sed -i '5s/^\(.\)\(.\)/\2\1/' build/ci/bad_case/small/expected.hex
	if $(PYTHON) model/check_cases.py build/ci/bad_case/small; then \
	  echo "model-check-bad: a corrupted case passed"; exit 1; fi
	@echo "model-check-bad: the corrupted case failed, as it must"

# every document parses without a warning
docs-check:
	for doc in doc/*.rst runs/*.rst tb/README.rst model/murphi/NOTES.rst scripts/README.rst flow/README.rst; do \
	  $(PYTHON) -m docutils --halt=2 --report=2 $$doc /dev/null || exit 1; done

cases:
	$(PYTHON) model/gen_cases.py --all

# Murphi models (outside CI)
model:
	model/murphi/run.sh

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/scan_shift.mk
include eco/b1.mk tb/b1_bench.mk
-include flow/eco.mk flow/eco_vt.mk flow/eco_b1.mk flow/views.mk

# Sign-off from a clean checkout: the flow to GDS, one timing ECO round on
# sign-off's own parasitics, the command in every mode and the project's own
# scripts. It takes hours, so CI leaves it out.
# A round whose inputs are unchanged since it last passed is not run again
# (eco-kept, flow/eco.mk). If the round leaves the flow's timing worse than
# the routed variant's, it is not kept and the target goes on from the
# routed variant; if it stops on an error, the target goes on the same way
# and fails at the end. The threshold-voltage swap (flow/eco_vt.mk) then
# repairs the last slew, setup and hold misses on sign-off's parasitics of
# that variant without touching a wire (variant eco_vt). A slew round on
# sign-off's parasitics of eco_vt then buffers the pins still over the slew
# target (variant eco_slew), and a hold round on sign-off's parasitics of
# eco_slew mends the hold that its faster nets lose (variant eco_hold, the
# final base); each routes only the nets it changed, on the routed
# database. The hold round runs where the slew round ran to its end, kept
# or not, and is kept unless it leaves the flow's timing worse than
# eco_vt's; otherwise eco_vt is the final base. The B1 respin follows on
# the final base. Every step after the first round runs even where an
# earlier one fails, and the target fails at the end if any did.
ROUTE_PARASITICS = build/signoff/route_parasitics
FINAL_PARASITICS = build/signoff/eco_parasitics
VT_PARASITICS = build/signoff/eco_vt_parasitics
SLEW_PARASITICS = build/signoff/eco_slew_parasitics
# the slew and hold rounds' settings (flow/eco.mk)
SLEW_ROUND = ECO_REPAIR=design ECO_ROUTE_MODE=changed ECO_SLEW_MARGIN=3 ECO_FAR_LOADS=10
HOLD_ROUND = ECO_REPAIR=hold ECO_ROUTE_MODE=changed
signoff: gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(ROUTE_PARASITICS)
	status=0; final=eco; \
	$(MAKE) eco-kept ECO_BASE=route ECO_VARIANT=eco ECO_PARASITICS=$(ROUTE_PARASITICS)/parasitics || \
	  { final=route; if test -f $(ECO_NOT_KEPT); then echo "signoff: the ECO round is not kept, so the swap works on the routed variant"; \
	    else echo "signoff: the ECO round failed, so the swap works on the routed variant"; status=1; fi; }; \
	{ signoff run $(SIGNOFF_CONFIG) -D variant=$$final --only parasitics --out $(FINAL_PARASITICS) && \
	  $(MAKE) eco-vt ECO_VT_BASE=$$final ECO_VT_VARIANT=eco_vt ECO_VT_PARASITICS=$(FINAL_PARASITICS)/parasitics && \
	  final=eco_vt; } || { echo "signoff: the VT swap failed, so $$final is signed off"; status=1; }; \
	{ signoff run $(SIGNOFF_CONFIG) -D variant=$$final --only parasitics --out $(VT_PARASITICS) && \
	  { $(MAKE) eco-kept ECO_BASE=$$final ECO_VARIANT=eco_slew $(SLEW_ROUND) ECO_PARASITICS=$(VT_PARASITICS)/parasitics || \
	    test -f build/flow/results/asap7/qmux/eco_slew/eco_not_kept.txt; } && \
	  signoff run $(SIGNOFF_CONFIG) -D variant=eco_slew --only parasitics --out $(SLEW_PARASITICS) && \
	  $(MAKE) eco-kept ECO_BASE=eco_slew ECO_VARIANT=eco_hold ECO_COMPARE_BASE=$$final $(HOLD_ROUND) \
	    ECO_PARASITICS=$(SLEW_PARASITICS)/parasitics && \
	  final=eco_hold; } || { if test -f build/flow/results/asap7/qmux/eco_hold/eco_not_kept.txt; then \
	    echo "signoff: the hold round is not kept, so $$final is signed off"; \
	  else echo "signoff: the slew or hold round failed, so $$final is signed off"; status=1; fi; }; \
	results=build/flow/results/asap7/qmux/$$final; reports=build/flow/reports/asap7/qmux/$$final; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$$final --record || status=1; \
	$(MAKE) scan-shift DB=$$results/6_final.odb || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(CURDIR)/build/scan_shift/netlist.v || status=1; \
	$(MAKE) check-targets CHECK_TARGETS_DB=$$results/6_final.odb CHECK_TARGETS_STAGE=route \
	  CHECK_TARGETS_SDC=constraints/qmux_func.sdc CHECK_TARGETS_SPEF=$$reports/qmux_6_final.spef || status=1; \
	$(MAKE) b1-synth eco-b1 B1_BASE_VARIANT=$$final || exit 1; \
	signoff run signoff/qmux_b1.toml -D base=$$final --record || status=1; \
	$(MAKE) b1-scan-shift b1-xcheck gds-xor gds-xor-bad spare-map B1_BASE_VARIANT=$$final || status=1; \
	exit $$status

# the floorplan check must fail on settings with the wrong top layer
floorplan-check-bad:
	mkdir -p build/ci
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M9/' flow/config.mk > build/ci/bad_config.mk
	if openroad -python -exit scripts/check_floorplan.py --db $(FLOW_RESULTS)/3_3_place_gp.odb \
	    --config build/ci/bad_config.mk; then echo "floorplan-check-bad: bad settings passed"; exit 1; fi
	@echo "floorplan-check-bad: the bad settings failed, as it must"

# the floorplan check must fail with lane 2's encoder pins beside the bank field
floorplan-check-bad-pins:
	mkdir -p build/ci
	openroad -python -exit scripts/move_pins.py --db $(FLOW_RESULTS)/3_3_place_gp.odb \
	  --pattern 'enc2_*' --dy 60 --out build/ci/bad_pins.odb
	if openroad -python -exit scripts/check_floorplan.py --db build/ci/bad_pins.odb \
	    --config flow/config.mk; then echo "floorplan-check-bad-pins: moved pins passed"; exit 1; fi
	@echo "floorplan-check-bad-pins: the moved pins failed, as they must"

# the floorplan check must fail with one read register moved off its column
floorplan-check-bad-read:
	mkdir -p build/ci
	openroad -python -exit scripts/move_pins.py --db $(FLOW_RESULTS)/3_3_place_gp.odb --cells \
	  --pattern 'g_bank[[]5[]].u_bank.read_data[[]7[]]*' --dy 40 --out build/ci/bad_read.odb
	if openroad -python -exit scripts/check_floorplan.py --db build/ci/bad_read.odb \
	    --config flow/config.mk > build/ci/bad_read.log; then \
	  echo "floorplan-check-bad-read: a moved read register passed"; exit 1; fi
	grep '^FAIL  read registers beside their banks' build/ci/bad_read.log
	@echo "floorplan-check-bad-read: the moved read register failed, as it must"

clean:
	rm -rf build/*
