# Scan shift simulation

SCAN_SHIFT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scan_shift
SCAN_SHIFT_ROOT := $(abspath $(SCAN_SHIFT_DIR)/../..)
SCAN_SHIFT_WORK = $(SCAN_SHIFT_ROOT)/build/scan_shift
SCAN_SHIFT_RESULTS = $(SCAN_SHIFT_ROOT)/build/flow/results/asap7/qmux/route
SCAN_SHIFT_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_MODELS = $(SCAN_SHIFT_ROOT)/tb/models/fakeram_256x128.sv $(SCAN_SHIFT_ROOT)/tb/models/fakeram_256x64.sv \
                    $(SCAN_SHIFT_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v
SCAN_SHIFT_BROKEN_CHAIN = 3

# pick the latest database of the route variant
DB ?= $(firstword $(wildcard $(addprefix $(SCAN_SHIFT_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
SCAN_SHIFT_CHAINS ?= $(dir $(DB))scan_chains.txt

.PHONY: scan-shift scan-shift-bad scan-shift-netlist

# Each chain runs on its own shift cone, four at a time, which is several
# times faster than one run of the whole netlist.
define scan_shift_run
rm -f $(2)_chain*.log $(2).log
echo 0 1 2 3 4 5 6 7 | tr ' ' '\n' | xargs -P 4 -I CHAIN bash -c '\
  echo "scan-shift: chain CHAIN of $(notdir $(1)) started"; \
  python3 $(SCAN_SHIFT_DIR)/shift_cone.py --netlist $(1) --models $(SCAN_SHIFT_WORK)/cells.v $(SCAN_SHIFT_MODELS) \
    --chain CHAIN --out $(2)_chainCHAIN.v > $(2)_chainCHAIN.log 2>&1 && \
  iverilog -g2012 -s scan_shift_tb -o $(2)_chainCHAIN.vvp $(SCAN_SHIFT_DIR)/scan_shift_tb.v $(SCAN_SHIFT_WORK)/cells.v \
    $(SCAN_SHIFT_MODELS) $(2)_chainCHAIN.v >> $(2)_chainCHAIN.log 2>&1 && \
  timeout 420 vvp -n $(2)_chainCHAIN.vvp +chain=CHAIN $$(cat $(SCAN_SHIFT_WORK)/chains.args) >> $(2)_chainCHAIN.log 2>&1; \
  grep -h "^shift_cone: kept\|^scan_shift: chain CHAIN " $(2)_chainCHAIN.log; true'
python3 $(SCAN_SHIFT_DIR)/summary.py $(2)_chain[0-7].log | tee $(2).log; true
endef

scan-shift-netlist:
	@test -n "$(DB)" && test -f "$(DB)" || { echo "scan-shift: no database '$(DB)'"; exit 1; }
	@test -f "$(SCAN_SHIFT_CHAINS)" || { echo "scan-shift: no chain order $(SCAN_SHIFT_CHAINS)"; exit 1; }
	@echo "scan-shift: database $(DB)"
	@echo "scan-shift: chain order $(SCAN_SHIFT_CHAINS)"
	mkdir -p $(SCAN_SHIFT_WORK)
	rm -f $(SCAN_SHIFT_WORK)/netlist.v $(SCAN_SHIFT_WORK)/cells.v $(SCAN_SHIFT_WORK)/chains.args
	env TMPDIR=/tmp SCAN_SHIFT_DB=$(abspath $(DB)) SCAN_SHIFT_NETLIST=$(SCAN_SHIFT_WORK)/netlist.v \
	  timeout 300 openroad -no_init -no_splash -threads 4 -exit $(SCAN_SHIFT_DIR)/write_netlist.tcl
	python3 $(SCAN_SHIFT_ROOT)/scripts/xcheck/cell_models.py --netlist $(SCAN_SHIFT_WORK)/netlist.v \
	  --kit $(SCAN_SHIFT_KIT) --out $(SCAN_SHIFT_WORK)/cells.v --skip ICGx1_ASAP7_75t_L
	python3 $(SCAN_SHIFT_DIR)/clock_to_output.py --cells $(SCAN_SHIFT_WORK)/cells.v
	python3 $(SCAN_SHIFT_DIR)/chains.py --chains $(SCAN_SHIFT_CHAINS) --netlist $(SCAN_SHIFT_WORK)/netlist.v \
	  --out $(SCAN_SHIFT_WORK)/chains.args

scan-shift: scan-shift-netlist
	$(call scan_shift_run,$(SCAN_SHIFT_WORK)/netlist.v,$(SCAN_SHIFT_WORK)/netlist)
	grep -q '^SCANSHIFT PASS' $(SCAN_SHIFT_WORK)/netlist.log

# Tying one SI pin low cuts its chain, so that chain alone must fail.
scan-shift-bad: scan-shift-netlist
	python3 $(SCAN_SHIFT_DIR)/break_link.py --netlist $(SCAN_SHIFT_WORK)/netlist.v --chains $(SCAN_SHIFT_CHAINS) \
	  --chain $(SCAN_SHIFT_BROKEN_CHAIN) --out $(SCAN_SHIFT_WORK)/bad_netlist.v
	$(call scan_shift_run,$(SCAN_SHIFT_WORK)/bad_netlist.v,$(SCAN_SHIFT_WORK)/bad_netlist)
	if grep -q '^SCANSHIFT FAIL' $(SCAN_SHIFT_WORK)/bad_netlist.log \
	  && grep -q '^scan_shift: chain $(SCAN_SHIFT_BROKEN_CHAIN) FAIL' $(SCAN_SHIFT_WORK)/bad_netlist.log \
	  && test $$(grep -c '^scan_shift: chain [0-9]* FAIL' $(SCAN_SHIFT_WORK)/bad_netlist.log) = 1; then \
	  echo "scan-shift-bad: chain $(SCAN_SHIFT_BROKEN_CHAIN) with a broken link failed, as it must"; \
	else echo "scan-shift-bad: the broken link in chain $(SCAN_SHIFT_BROKEN_CHAIN) was not caught"; exit 1; fi
