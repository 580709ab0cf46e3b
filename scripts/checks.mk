# Project checks

QMUX_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(QMUX_CHECKS_DIR)/..)
CHECKS_WORK = $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS = $(CHECKS_ROOT)/build/flow/results/asap7/qmux/$(or $(FLOW_VARIANT),base)
CHECKS_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)

.PHONY: xcheck xcheck-bad xcheck-models check-targets check-targets-bad

# Four-state reset check

XCHECK_NETLIST = $(CHECKS_RESULTS)/1_2_yosys.v
XCHECK_WORK = $(CHECKS_WORK)/xcheck
XCHECK_MODELS = $(CHECKS_ROOT)/tb/models/fakeram_256x128.sv $(CHECKS_ROOT)/tb/models/fakeram_256x64.sv \
                $(CHECKS_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v
XCHECK_LINKS = 3

# compile and run the bench on netlist $(1), logging to $(2).log
define xcheck_run
iverilog -g2012 -s xcheck_tb -o $(2).vvp $(QMUX_CHECKS_DIR)/xcheck/xcheck_tb.v $(XCHECK_WORK)/cells.v $(XCHECK_MODELS) $(1)
set -o pipefail; timeout 90 vvp -n $(2).vvp | tee $(2).log
endef

xcheck-models:
	@test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist $(XCHECK_NETLIST), run make synth"; exit 1; }
	@links=$$(grep -c '^ *output enc[0-9]*_valid;' $(XCHECK_NETLIST)); \
	  test "$$links" = "$(XCHECK_LINKS)" || { echo "xcheck: the netlist has $$links encoder links, the bench $(XCHECK_LINKS)"; exit 1; }
	mkdir -p $(XCHECK_WORK)
	python3 $(QMUX_CHECKS_DIR)/xcheck/cell_models.py --netlist $(XCHECK_NETLIST) \
	  --kit $(CHECKS_FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(XCHECK_WORK)/cells.v --skip ICGx1_ASAP7_75t_L

xcheck: xcheck-models
	$(call xcheck_run,$(XCHECK_NETLIST),$(XCHECK_WORK)/netlist)
	grep -q '^XCHECK PASS' $(XCHECK_WORK)/netlist.log

# The lane 0 busy flag holds its value while no grant arrives, so without
# its reset it stays unknown and so do the link 0 outputs.
xcheck-bad: xcheck-models
	python3 $(QMUX_CHECKS_DIR)/xcheck/drop_reset.py --netlist $(XCHECK_NETLIST) \
	  --out $(XCHECK_WORK)/bad_netlist.v --flop 'g_lane[0].u_walker.busy$$'
	$(call xcheck_run,$(XCHECK_WORK)/bad_netlist.v,$(XCHECK_WORK)/bad_netlist)
	if grep -q '^XCHECK FAIL' $(XCHECK_WORK)/bad_netlist.log && grep -q 'enc0_valid unknown' $(XCHECK_WORK)/bad_netlist.log; then \
	  echo "xcheck-bad: the netlist without the reset failed, as it must"; \
	else echo "xcheck-bad: the netlist without the reset was not caught"; exit 1; fi

# Implementation targets

CHECK_TARGETS_DB = $(CHECKS_RESULTS)/3_place.odb
CHECK_TARGETS_STAGE = place
CHECK_TARGETS_LIBS = $(CHECKS_FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_TARGETS = openroad -python -exit $(QMUX_CHECKS_DIR)/check_targets.py --config $(CHECKS_ROOT)/flow/config.mk

# The clock tree is timed at FF only when the database has one, so the
# Liberty, constraints and parasitics are passed for a routed database.
CHECK_TARGETS_CLOCKS = --liberty $(wildcard $(CHECK_TARGETS_LIBS)/*_LVT_FF_nldm*.lib*) \
  $(wildcard $(CHECK_TARGETS_LIBS)/*_SLVT_FF_nldm*.lib*) \
  $(CHECK_TARGETS_LIBS)/fakeram_256x128.lib $(CHECK_TARGETS_LIBS)/fakeram_256x64.lib \
  --rc $(CHECKS_FLOW_HOME)/platforms/asap7/setRC.tcl \
  $(if $(CHECK_TARGETS_SDC),--sdc $(CHECK_TARGETS_SDC)) $(if $(CHECK_TARGETS_SPEF),--spef $(CHECK_TARGETS_SPEF))

check-targets:
	$(CHECK_TARGETS) --db $(CHECK_TARGETS_DB) --stage $(CHECK_TARGETS_STAGE) \
	  $(if $(filter route,$(CHECK_TARGETS_STAGE)),$(CHECK_TARGETS_CLOCKS))

check-targets-bad:
	mkdir -p $(CHECKS_WORK)
	if $(CHECK_TARGETS) --db $(CHECK_TARGETS_DB) --stage place --max-slvt-share 1 > $(CHECKS_WORK)/targets_bad.log 2>&1; then \
	  cat $(CHECKS_WORK)/targets_bad.log; echo "check-targets-bad: a 1% SLVT limit passed"; exit 1; fi
	cat $(CHECKS_WORK)/targets_bad.log
	grep -q '^FAIL  Vt mix' $(CHECKS_WORK)/targets_bad.log
	@echo "check-targets-bad: the 1% SLVT limit failed, as it must"
