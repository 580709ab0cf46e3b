# B1 stepping bench

BENCH_B1_DIR ?= build/bench-b1
BENCH_B1_DESIGN ?= build/b1/design.json
BENCH_BAD_DIR ?= build/bench-bad
BENCH_JOBS ?= 4

# The TRUNC run, which build/b1/design.json lists once eco/b1.mk adds it
BENCH_B1_TRUNC_RUN := +test=trunc_status +seed=12 +revision=b1

.PHONY: bench-b1 bench-b1-bad bench-ce-bad bench-b1-clear-bad model-revision-bad

# run every B1 run on the B1 copy of the RTL
bench-b1: b1-rtl
	$(PYTHON) tb/run_bench.py --design $(BENCH_B1_DESIGN) --out $(BENCH_B1_DIR) \
	  --add-run "$(BENCH_B1_TRUNC_RUN)" --jobs $(BENCH_JOBS)

# the TRUNC run must fail on the base RTL
bench-b1-bad:
	rm -rf $(BENCH_BAD_DIR)/b1_on_base
	if $(PYTHON) tb/run_bench.py --design design.json --out $(BENCH_BAD_DIR)/b1_on_base \
	    --run "$(BENCH_B1_TRUNC_RUN)" --jobs $(BENCH_JOBS); then \
	  echo "bench-b1-bad: the TRUNC run passed on the base RTL"; exit 1; fi
	grep -qi "BENCH FAIL.*trunc" "$(BENCH_BAD_DIR)/b1_on_base/run.test=trunc_status,seed=12,revision=b1.log"
	@echo "bench-b1-bad: the TRUNC run failed on the base RTL, as it must"

# Copy the RTL of a design.json with one fault planted, and write a design.json for the copy.
define BENCH_PLANT_PROGRAM
import json
import os
import re
import shutil
import sys

fault, source, root = sys.argv[1:4]
faults = {
    "ce_stuck": ("qmux_bank.sv", r"\.ce(\s*)\(\(issue_read_q \| issue_write_q\) & ~rst\)", r".ce\1(1'b1)"),
    "clear_wins": ("qmux_regs.sv",
                   r"truncation_status <= \(\|truncated\) \| \(truncation_status & ~\((status_write & reg_wdata\[2\])\)\);",
                   r"truncation_status <= ((|truncated) | truncation_status) & ~(\1);"),
}
name, pattern, replacement = faults[fault]

with open(source) as file:
    design = json.load(file)
rtl = os.path.dirname(next(path for path in design["files"] if path.endswith("/" + name)))
shutil.rmtree(root, ignore_errors=True)
shutil.copytree(rtl, root + "/rtl")
path = root + "/rtl/" + name
with open(path) as file:
    text, count = re.subn(pattern, replacement, file.read())
if count != 1:
    sys.exit(f"bench: {count} places matched the {fault} fault in {path}, not 1")
with open(path, "w") as file:
    file.write(text)

design["files"] = [root + "/rtl/" + os.path.basename(p) if os.path.dirname(p) == rtl else p for p in design["files"]]
with open(root + "/design.json", "w") as file:
    json.dump(design, file, indent=2)
print(f"bench: {fault} planted in {path}")
endef
bench-ce-bad bench-b1-clear-bad: export BENCH_PLANT_SCRIPT = $(BENCH_PLANT_PROGRAM)

# the chip-enable check must fail with every PDU buffer chip enable stuck at 1
bench-ce-bad:
	$(PYTHON) -c "$$BENCH_PLANT_SCRIPT" ce_stuck design.json $(BENCH_BAD_DIR)/ce_stuck
	if $(PYTHON) tb/run_bench.py --design $(BENCH_BAD_DIR)/ce_stuck/design.json --out $(BENCH_BAD_DIR)/ce_stuck \
	    --run "+test=r2_adjacent +seed=9" --jobs $(BENCH_JOBS); then \
	  echo "bench-ce-bad: the bench passed with the chip enables stuck at 1"; exit 1; fi
	grep -q "BENCH FAIL.*macro is enabled" "$(BENCH_BAD_DIR)/ce_stuck/run.test=r2_adjacent,seed=9.log"
	@echo "bench-ce-bad: the bench failed with the chip enables stuck at 1, as it must"

# the sweep must fail on B1 RTL in which a clearing write wins over a truncation in its cycle
bench-b1-clear-bad: b1-rtl
	$(PYTHON) -c "$$BENCH_PLANT_SCRIPT" clear_wins $(BENCH_B1_DESIGN) $(BENCH_BAD_DIR)/clear_wins
	if $(PYTHON) tb/run_bench.py --design $(BENCH_BAD_DIR)/clear_wins/design.json --out $(BENCH_BAD_DIR)/clear_wins \
	    --run "$(BENCH_B1_TRUNC_RUN)" --jobs $(BENCH_JOBS); then \
	  echo "bench-b1-clear-bad: the TRUNC run passed with the clear winning"; exit 1; fi
	grep -q "BENCH FAIL.*in or after its cycle was lost" \
	  "$(BENCH_BAD_DIR)/clear_wins/run.test=trunc_status,seed=12,revision=b1.log"
	@echo "bench-b1-clear-bad: the TRUNC run failed with the clear winning, as it must"

# the model's self-test must fail when B1 keeps the base stop threshold
model-revision-bad:
	rm -rf $(BENCH_BAD_DIR)/model && mkdir -p $(BENCH_BAD_DIR)/model
	cp model/qmux_model.py $(BENCH_BAD_DIR)/model/
	sed -i 's/"b1": Revision("b1", credit_stop=3,/"b1": Revision("b1", credit_stop=2,/' $(BENCH_BAD_DIR)/model/qmux_model.py
	grep -q '"b1", credit_stop=2,' $(BENCH_BAD_DIR)/model/qmux_model.py
	if $(PYTHON) $(BENCH_BAD_DIR)/model/qmux_model.py --self-test --revision b1; then \
	  echo "model-revision-bad: the self-test passed with the base threshold in B1"; exit 1; fi
	@echo "model-revision-bad: the self-test failed with the base threshold in B1, as it must"
