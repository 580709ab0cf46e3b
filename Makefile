# Quetzal-MUX block

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/qmux.toml
PYTHON ?= python3
NUM_CORES ?= 8

.PHONY: all test ci lint model model-check cases bench signoff clean

all: place

# CI entry point (the README's test command)
test: ci

ci:
	.ci/run

# RTL lint
lint:
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module qmux tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	  tb/models/ICGx1_ASAP7_75t_L.v $$($(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

# reference model and committed cases
model-check:
	$(PYTHON) model/qmux_model.py --self-test
	$(PYTHON) model/check_cases.py

cases:
	$(PYTHON) model/gen_cases.py --all

# Murphi models (outside CI)
model:
	model/murphi/run.sh

include flow/flow.mk

clean:
	rm -rf build/*
