# Interference canceller build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
THREADS ?= 8

export TMPDIR ?= /tmp

.PHONY: all ci ci-check-floorplan four-state scan-shift cases check-cases check-kit-files bench bench-ccic bench-ihp early early-ccic early-ihp model engine-test model-test clean

all: ci

# Test cases from the reference model
cases:
	$(PYTHON) model/ccic_cases.py

check-cases:
	$(PYTHON) model/ccic_cases.py --check

model-test:
	$(PYTHON) tests/model/test_model.py

check-kit-files:
	$(PYTHON) scripts/check_kit_files.py

engine-test:
	$(MAKE) -C tests/engine

# Protocol models (outside CI)
model:
	bash model/run_murphi.sh

# Bench on the RTL of each kit; coverage and mutants on the sky130 build,
# whose RTL differs from the IHP build only in the two wrappers
SIGNOFF_CORES ?= 4

bench: bench-ccic bench-ihp

bench-ccic:
	signoff run signoff/ccic.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ccic.bench

bench-ihp:
	signoff run signoff/ccic_ihp.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ccic_ihp.bench

include flow/flow.mk

# Four-state reset check on the sky130 netlist
four-state: $(FLOW_BUILD)/synth.v
	bash scripts/four_state.sh $(FLOW_BUILD)/synth.v

# Scan shift through every chain of the placed design
scan-shift: $(FLOW_BUILD)/4_repair.odb
	bash scripts/scan_shift.sh $(FLOW_BUILD)/4_repair.odb

# Constraints and taps before routing
early: early-ccic early-ihp

early-ccic: build/ccic/3_place.odb
	signoff run signoff/ccic.toml --early build/ccic/3_place.odb --out build/signoff/ccic.early

early-ihp: build/ccic_ihp/synth.v
	signoff run signoff/ccic_ihp.toml --early build/ccic_ihp/synth.v --out build/signoff/ccic_ihp.early

# Checks of every landing. The floorplan check builds nothing, so it waits
# here for the placement that ci-place makes.
ci: check-cases model-test check-kit-files bench ci-place early ci-check-floorplan

ci-check-floorplan: ci-place
	$(MAKE) --no-print-directory check-floorplan

clean:
	rm -rf build/ccic build/ccic_ihp build/signoff
