# Interference canceller build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
# Threads of the sign-off run, pinned so that runs repeat
THREADS ?= 8

export TMPDIR ?= /tmp

.PHONY: all ci ci-check-floorplan four-state scan-shift insertion-delay netlist-match signoff cases check-cases check-kit-files bench bench-ccic bench-ihp early early-ccic early-ihp model engine-test lane-proof enable-proof unit-test cold-start-sweep model-test tree-antenna reset-edges reset-phase latency stopped-ring clean

all: ci

# Test cases from the reference model
cases:
	$(PYTHON) model/ccic_cases.py
	$(PYTHON) tests/window/make_case.py

check-cases:
	$(PYTHON) model/ccic_cases.py --check
	$(PYTHON) tests/window/make_case.py --check

model-test:
	$(PYTHON) tests/model/test_model.py

check-kit-files:
	$(PYTHON) scripts/check_kit_files.py

engine-test:
	sh tests/engine/run.sh build/engine

# Proof of the lane's result, fixed() and code() against release 1.0's lane
lane-proof:
	sh tests/lane/run.sh

# Proof of the engine's registered clock-gate enables against the phase logic
enable-proof:
	sh tests/enable/run.sh

# Unit tests of the ring node, the crossings and the sequencer with the core configuration
unit-test:
	sh tests/unit/run.sh

# Core reset timing of the whole block (sequencer page, Resets)
reset-edges:
	sh tests/resets/reset_edges.sh build/resets/edges

# Core reset timing over the phase of ring_clk (sequencer page, Resets)
reset-phase:
	sh tests/resets/reset_phase.sh build/resets/phase

# Take wait and latency of the whole block around re-initialisations
# (interface page, Carrier stream)
latency:
	sh tests/resets/latency.sh build/resets/latency

# Status registers after a core reset with ring_clk stopped (interface page,
# Registers)
stopped-ring:
	sh tests/resets/stopped_ring.sh build/resets/stopped_ring

# Protocol models (outside CI)
model:
	bash model/run_murphi.sh

# Bench on the RTL of each kit; coverage and mutants on the sky130 build,
# whose RTL differs from the IHP build only in the two wrappers
SIGNOFF_CORES ?= 4

bench: bench-ccic bench-ihp

bench-ccic:
	signoff run signoff/ccic.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ccic.bench

# Cold starts of the four reset runs over 200 random start states each, on
# the bench binary that the sign-off's bench check built
cold-start-sweep: bench-ccic
	for test in ring core_reset ring_reset both_resets; do \
	  tests/resets/cold_start_sweep.sh build/signoff/ccic.bench/bench/obj/bench 1 200 $$test; \
	done

bench-ihp:
	signoff run signoff/ccic_ihp.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ccic_ihp.bench

include flow/flow.mk

# Four-state reset check on the sky130 netlist
four-state: $(FLOW_BUILD)/synth.v
	bash scripts/four_state.sh $(FLOW_BUILD)/synth.v

# Scan shift through every chain of the placed design
scan-shift: $(FLOW_BUILD)/4_repair.odb
	bash scripts/scan_shift.sh $(FLOW_BUILD)/4_repair.odb

# Workload on the IHP and sky130 netlists; the script fails on a missing netlist
NETLIST_IHP ?= $(IHP_BUILD)/synth.v
NETLIST_SKY130 ?= $(FLOW_BUILD)/final.v
netlist-match:
	bash scripts/netlist_match.sh $(NETLIST_IHP) $(NETLIST_SKY130)

.PHONY: ihp-timing cells-by-unit cell-breakdown

# Setup and hold of the IHP netlist at slow and fast, both modes, no wires
ihp-timing: $(IHP_BUILD)/synth.v
	bash scripts/ihp_timing.sh $(IHP_BUILD)/synth.v $(IHP_BUILD)/timing

# Cells by unit, from a hierarchical synthesis of each kit in a build of its own
UNIT_BUILD ?= build/units
cells-by-unit:
	bash scripts/cells_by_unit.sh $(UNIT_BUILD)

# Placed cells by origin; DB and NETLIST name another run's files
DB ?= $(FLOW_BUILD)/final.odb
NETLIST ?= $(FLOW_BUILD)/synth.v
cell-breakdown:
	@BREAKDOWN_DB=$(DB) BREAKDOWN_NETLIST=$(NETLIST) openroad -no_init -no_splash -exit -threads 1 \
	  scripts/cell_breakdown.tcl 2>&1 | grep -v '^\[INFO ODB'

# Clock insertion delay and clock-path slew on the final layout
insertion-delay: $(FLOW_BUILD)/final.odb $(VIEW_SPEFS)
	bash scripts/insertion_delay.sh $(FLOW_BUILD)/final.odb $(VIEW_SPEFS)

# Antenna ratios of the clock tree's nets after routing, against the ECO's
# repair margin (design review T31); not part of make signoff
tree-antenna: $(FLOW_BUILD)/final.odb
	sh scripts/tree_antenna.sh $(FLOW_BUILD)/final.odb

# Whole sign-off: every stage to GDS, the sign-off command on both builds and
# the project's own scripts. Every part runs even when another misses; the
# target fails if any did. SIGNOFF_RECORD=--record renews runs/signoff.csv
# from the run; nothing else passes --record.
# The sky130 run goes first and alone, at THREADS (pinned at 8): its rtl check
# holds Yosys at about 14 GB, and with the IHP run and the own scripts beside
# it at 12 threads the kernel killed that check for lack of memory. The IHP
# run and the own scripts then run side by side.
# The IHP build is a synthesis reference with no layout, so only the checks of
# the RTL and the synthesized netlist apply to it
IHP_CHECKS = lock,design,bench,coverage,mutants,size,goals
OWN_CHECKS = four_state scan_shift insertion_delay utilization netlist_match check_kit_files check_timing_model
SIGNOFF_RECORD ?=
signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.odb $(IHP_BUILD)/synth.v views
	@mkdir -p build/signoff && rm -f build/signoff/own_checks.txt
	@status=0; \
	echo "signoff: ccic at $(THREADS) threads, log in build/signoff/ccic.log"; \
	signoff run signoff/ccic.toml -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/ccic >build/signoff/ccic.log 2>&1 || status=1; \
	tail -n 45 build/signoff/ccic.log; \
	echo "signoff: ccic_ihp, log in build/signoff/ccic_ihp.log"; \
	signoff run signoff/ccic_ihp.toml -j 4 --only $(IHP_CHECKS) --out build/signoff/ccic_ihp >build/signoff/ccic_ihp.log 2>&1 & ihp=$$!; \
	for check in $(OWN_CHECKS); do \
	  case $$check in \
	    four_state) command="bash scripts/four_state.sh $(FLOW_BUILD)/final.v" ;; \
	    scan_shift) command="bash scripts/scan_shift.sh $(FLOW_BUILD)/final.odb" ;; \
	    insertion_delay) command="bash scripts/insertion_delay.sh $(FLOW_BUILD)/final.odb $(VIEW_SPEFS)" ;; \
	    utilization) command="$(MAKE) --no-print-directory utilization" ;; \
	    netlist_match) command="bash scripts/netlist_match.sh $(IHP_BUILD)/synth.v $(FLOW_BUILD)/final.v" ;; \
	    check_kit_files) command="$(PYTHON) scripts/check_kit_files.py" ;; \
	    check_timing_model) command="$(MAKE) --no-print-directory check-timing-model" ;; \
	  esac; \
	  echo "signoff: $$check: $$command"; \
	  if $$command >build/signoff/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  tail -n 3 build/signoff/$$check.log; \
	  echo "signoff: $$check $$result" | tee -a build/signoff/own_checks.txt; \
	done; \
	wait $$ihp || status=1; tail -n 12 build/signoff/ccic_ihp.log; \
	exit $$status

# Constraints and taps before routing
early: early-ccic early-ihp

early-ccic: build/ccic/3_place.odb
	signoff run signoff/ccic.toml --early build/ccic/3_place.odb --out build/signoff/ccic.early

early-ihp: build/ccic_ihp/synth.v
	signoff run signoff/ccic_ihp.toml --early build/ccic_ihp/synth.v --out build/signoff/ccic_ihp.early

# Checks of every landing. The placement chain takes most of the run, so it
# comes first and make -j starts it before the rest. It places without the
# timing-driven mode (flow/place.tcl), and the setting reaches every
# prerequisite of ci, so a later make signoff places again.
ci: PLACE_TIMING_DRIVEN = 0
ci: ci-place early ci-check-floorplan bench cold-start-sweep engine-test lane-proof enable-proof unit-test reset-edges reset-phase latency stopped-ring check-cases model-test check-kit-files

# The floorplan check builds nothing, so it waits here for the placement
ci-check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan

clean:
	rm -rf build/ccic build/ccic_ihp build/signoff
