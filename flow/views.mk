# Hand-off views of the routed block

VIEWS_VARIANTS ?= eco_hold b1
VIEWS_DIR = $(QMUX_ROOT_DIR)/build/views
VIEWS_WORK = $(QMUX_ROOT_DIR)/build/viewswork
VIEWS_FLOW = $(QMUX_FLOW_DIR)/views
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_FILES = qmux.gds qmux.lef qmux.v qmux_pg.v qmux_pins.csv $(VIEWS_CORNERS:%=qmux_%.lib) \
              $(VIEWS_CORNERS:%=qmux_%.spef) $(VIEWS_MODES:%=qmux_%.sdc)

# Each OpenROAD session may take this long (s)
VIEWS_TIMEOUT ?= 3600

.PHONY: views views-files views-check views-check-bad

# One variant at a time, so that one OpenROAD session runs at a time
.NOTPARALLEL: views
views: $(addprefix views-,$(VIEWS_VARIANTS))

# Stop on a variant without a database rather than skip it
views-%:
	@for name in 6_final.odb 6_final.gds; do \
	  test -s $(FLOW_WORK)/results/asap7/qmux/$*/$$name || { \
	    echo "views: variant $* has no $$name in $(FLOW_WORK)/results/asap7/qmux/$* (VIEWS_VARIANTS=eco_hold builds the final base alone)"; \
	    exit 1; }; done
	@echo "views: variant $*"
	$(MAKE) --no-print-directory -j1 VIEWS_VARIANT=$* views-files

ifdef VIEWS_VARIANT
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/qmux/$(VIEWS_VARIANT)
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_OUT = $(VIEWS_DIR)/$(VIEWS_VARIANT)
VIEWS_TMP = $(VIEWS_WORK)/$(VIEWS_VARIANT)
VIEWS_PLATFORM = $(VIEWS_TMP)/platform.txt
VIEWS_SPEF = $(VIEWS_CORNERS:%=$(VIEWS_OUT)/qmux_%.spef)

# Run the script $(1) in an OpenROAD session logged to $(2).log
define views_openroad
timeout $(VIEWS_TIMEOUT) openroad -no_init -no_splash -threads 2 -exit $(VIEWS_FLOW)/$(1).tcl \
  > $(VIEWS_TMP)/$(2).log 2>&1 || { tail -20 $(VIEWS_TMP)/$(2).log; echo "views: $(2) failed, log in $(VIEWS_TMP)/$(2).log"; exit 1; }
endef

views-files: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))
	@echo "views: $(VIEWS_VARIANT) done in $(VIEWS_OUT)"

$(VIEWS_OUT) $(VIEWS_TMP):
	mkdir -p $@

# List the platform's Liberty files by corner, and its extraction rules
# The platform has no typical list with the macros, so it is put together
# here from the same parts as the flow's lists for the other two corners.
$(VIEWS_PLATFORM): $(QMUX_FLOW_DIR)/config.mk | $(VIEWS_TMP)
	$(BACKEND_MAKE) 'VIEWS_SS=$$(WC_LIB_FILES)' 'VIEWS_TT=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  'VIEWS_FF=$$(BC_LIB_FILES)' 'VIEWS_RCX=$$(RCX_RULES)' \
	  print-VIEWS_SS print-VIEWS_TT print-VIEWS_FF print-VIEWS_RCX | sed -n 's/^VIEWS_//p' > $@.new
	for key in $(VIEWS_CORNERS) RCX; do \
	  grep -q "^$$key: /" $@.new || { echo "views: the platform gives no $$key files"; exit 1; }; done
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the GDS
$(VIEWS_OUT)/qmux.gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_OUT)
	cp $< $@

# Write the abstract, the netlists and the pin list
$(addprefix $(VIEWS_OUT)/,qmux.lef qmux.v qmux_pg.v qmux_pins.csv) &: $(VIEWS_DB) \
    $(VIEWS_FLOW)/physical.tcl | $(VIEWS_OUT) $(VIEWS_TMP)
	@echo "views: $(VIEWS_VARIANT): abstract, netlists and pins"
	env VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) $(call views_openroad,physical,physical)

# Extract once and copy the parasitics to each corner
$(VIEWS_SPEF) &: $(VIEWS_DB) $(VIEWS_PLATFORM) $(VIEWS_FLOW)/extract.tcl | $(VIEWS_OUT) $(VIEWS_TMP)
	@echo "views: $(VIEWS_VARIANT): extraction"
	env VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_TMP)/qmux.spef \
	  VIEWS_RCX_RULES=$$(sed -n 's/^RCX: //p' $(VIEWS_PLATFORM)) $(call views_openroad,extract,extract)
	for spef in $(VIEWS_SPEF); do cp $(VIEWS_TMP)/qmux.spef $$spef; done
	rm $(VIEWS_TMP)/qmux.spef

# Copy the constraints without their input drivers for the models
VIEWS_MODEL_SDC = $(VIEWS_TMP)/constraints/qmux_flow.sdc
$(VIEWS_MODEL_SDC): $(wildcard $(QMUX_ROOT_DIR)/constraints/*.sdc) | $(VIEWS_TMP)
	mkdir -p $(@D)
	for name in $^; do sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$name > $(@D)/$$(basename $$name); done
	if grep -n "^[^#]*set_driving_cell" $(@D)/*.sdc; then echo "views: a set_driving_cell is left in the copies"; exit 1; fi

# Write a Liberty model in a session of its own for each corner
# With several corners loaded, each model would get the slow corner's
# clock-to-output delays.
$(VIEWS_OUT)/qmux_%.lib: $(VIEWS_DB) $(VIEWS_OUT)/qmux_%.spef $(VIEWS_PLATFORM) $(VIEWS_MODEL_SDC) \
    $(VIEWS_FLOW)/model.tcl $(VIEWS_FLOW)/load.tcl
	@echo "views: $(VIEWS_VARIANT): $* model"
	env VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_CORNERS=$* \
	  VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) $(call views_openroad,model,model_$*)

# Write each mode's constraints from the files that sign-off reads for it
# A variant with a sign-off file of its own takes the modes from there.
VIEWS_SIGNOFF = $(firstword $(wildcard $(QMUX_ROOT_DIR)/signoff/qmux_$(VIEWS_VARIANT).toml) \
                $(QMUX_ROOT_DIR)/signoff/qmux.toml)
views_mode_sdc = $(addprefix $(QMUX_ROOT_DIR)/,$(shell $(PYTHON) -c 'import sys, tomllib; \
  modes = tomllib.load(open("$(VIEWS_SIGNOFF)", "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[1])))' $(1)))
$(VIEWS_OUT)/qmux_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_PLATFORM) $(wildcard $(QMUX_ROOT_DIR)/constraints/*.sdc) \
    $(VIEWS_SIGNOFF) $(VIEWS_FLOW)/constraints.tcl $(VIEWS_FLOW)/load.tcl
	@echo "views: $(VIEWS_VARIANT): $* constraints"
	test -n "$(call views_mode_sdc,$*)"
	env VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
	  'VIEWS_CORNERS=$(VIEWS_CORNERS)' VIEWS_MODE=$* 'VIEWS_MODE_SDC=$(call views_mode_sdc,$*)' \
	  $(call views_openroad,constraints,constraints_$*)
endif

# Check that each view is there, not empty and of its kind
define views_check
status=0; \
for view in $(VIEWS_FILES); do \
  case $$view in \
    *.lef) mark='^MACRO qmux$$' ;; \
    *.lib) mark='^ *cell *( *"*qmux"* *)' ;; \
    *.v) mark='^module qmux' ;; \
    *.spef) mark='^\*DESIGN "qmux"' ;; \
    *.sdc) mark='^create_clock' ;; \
    *.csv) mark='^pin,' ;; \
    *) mark= ;; \
  esac; \
  if [ ! -s $(1)/$$view ]; then echo "views-check: $(1)/$$view is missing or empty"; status=1; \
  elif [ -n "$$mark" ] && ! grep -q -m1 "$$mark" $(1)/$$view; then \
    echo "views-check: $(1)/$$view has no line matching $$mark"; status=1; \
  else echo "views-check: $$view $$(du -hL $(1)/$$view | cut -f1)"; fi; \
done; \
test $$status = 0
endef

views-check:
	@for variant in $(VIEWS_VARIANTS); do \
	  $(call views_check,$(VIEWS_DIR)/$$variant) || { echo "views-check: FAIL for $$variant"; exit 1; }; \
	  echo "views-check: PASS for $$variant"; done

# The check must fail on a set with one view missing and one empty
views-check-bad:
	$(MAKE) --no-print-directory views-check VIEWS_VARIANTS=$(firstword $(VIEWS_VARIANTS))
	rm -rf $(VIEWS_WORK)/bad && mkdir -p $(VIEWS_WORK)/bad
	for view in $(filter-out qmux_TT.lib qmux_shift.sdc,$(VIEWS_FILES)); do \
	  ln -s $(VIEWS_DIR)/$(firstword $(VIEWS_VARIANTS))/$$view $(VIEWS_WORK)/bad/$$view; done
	touch $(VIEWS_WORK)/bad/qmux_shift.sdc
	@if ($(call views_check,$(VIEWS_WORK)/bad)) > $(VIEWS_WORK)/bad.log; then \
	  cat $(VIEWS_WORK)/bad.log; echo "views-check-bad: the damaged set passed"; exit 1; fi
	cat $(VIEWS_WORK)/bad.log
	grep -q 'qmux_TT.lib is missing' $(VIEWS_WORK)/bad.log
	grep -q 'qmux_shift.sdc is missing or empty' $(VIEWS_WORK)/bad.log
	@echo "views-check-bad: the set without qmux_TT.lib and with an empty qmux_shift.sdc failed, as it must"
