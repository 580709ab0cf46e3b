# B1 stepping RTL

B1_DIR ?= build/b1
B1_SOURCE ?= rtl
B1_PATCH := eco/b1.patch

# Added bench runs for B1, separated by semicolons
# (B1_BENCH_PLUSARGS_EXTRA='+test=name +seed=12; +test=other +seed=13').
B1_BENCH_PLUSARGS_EXTRA ?= +test=trunc_status +seed=12

.PHONY: b1-rtl b1-lint b1-patch-bad b1-inputs

b1-rtl: $(B1_DIR)/design.json

# The stamp is rewritten only when a hash differs, so the copy follows the
# contents of its inputs and not their file dates.
b1-inputs:

$(B1_DIR)/inputs.sha256: b1-inputs
	mkdir -p $(B1_DIR)
	test -d $(B1_DIR)/rtl || rm -f $@
	{ find $(B1_SOURCE) -type f | LC_ALL=C sort | xargs sha256sum; \
	  sha256sum $(B1_PATCH) design.json eco/b1.mk; \
	  echo "extra plusargs: $(B1_BENCH_PLUSARGS_EXTRA)"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "b1-rtl: inputs changed"; fi

define B1_DESIGN_PROGRAM
import json
import sys

source, rtl, extra, target = sys.argv[1:5]
with open(source) as file:
    design = json.load(file)

def moved(path):
    return rtl + path[len("rtl/"):] if path.startswith("rtl/") else path

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
runs = design["bench"]["plusargs"] + [run.strip() for run in extra.split(";") if run.strip()]
design["bench"]["plusargs"] = [run + " +revision=b1" for run in runs]

with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"b1-rtl: {target} lists {len(design['files'])} files and {len(runs)} bench runs")
endef

$(B1_DIR)/design.json: export B1_DESIGN_SCRIPT = $(B1_DESIGN_PROGRAM)
$(B1_DIR)/design.json: $(B1_DIR)/inputs.sha256
	@echo "b1-rtl: copying $(B1_SOURCE) and design.json to $(B1_DIR)"
	rm -rf $(B1_DIR)/stage $(B1_DIR)/rtl $@
	mkdir -p $(B1_DIR)/stage
	cp -r $(B1_SOURCE) $(B1_DIR)/stage/rtl
	cp design.json $(B1_DIR)/stage/design.json

	@echo "b1-rtl: applying $(B1_PATCH)"
	if ! patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -d $(B1_DIR)/stage < $(B1_PATCH); then \
	  echo "b1-rtl: FAILED, $(B1_PATCH) does not apply to $(B1_SOURCE)"; rm -rf $(B1_DIR)/stage; exit 1; fi
	mv $(B1_DIR)/stage/rtl $(B1_DIR)/rtl

	@echo "b1-rtl: writing $@"
	$(PYTHON) -c "$$B1_DESIGN_SCRIPT" $(B1_DIR)/stage/design.json $(B1_DIR)/rtl/ \
	  "$(B1_BENCH_PLUSARGS_EXTRA)" $@
	rm -rf $(B1_DIR)/stage

# lint the B1 copy with the base settings
b1-lint: b1-rtl
	@echo "b1-lint: linting $(B1_DIR)/rtl"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module qmux tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	  tb/models/ICGx1_ASAP7_75t_L.v $$($(PYTHON) -c 'import json;print(" ".join(json.load(open("$(B1_DIR)/design.json"))["files"]))')
	@echo "b1-lint: clean"

# the patch must fail on a corrupted copy of the RTL
b1-patch-bad:
	rm -rf build/b1_bad && mkdir -p build/b1_bad
	cp -r rtl build/b1_bad/rtl
	sed -i 's/CREDIT_STOP = 2;/CREDIT_STOP = 4;/' build/b1_bad/rtl/qmux_pkg.sv
	grep -q 'CREDIT_STOP = 4;' build/b1_bad/rtl/qmux_pkg.sv
	if $(MAKE) --no-print-directory b1-rtl B1_SOURCE=build/b1_bad/rtl B1_DIR=build/b1_bad/out; then \
	  echo "b1-patch-bad: the patch applied to a corrupted copy"; exit 1; fi
	test ! -e build/b1_bad/out/design.json
	@echo "b1-patch-bad: the corrupted copy failed, as it must"
