# Synthesis and placement stages

FLOW_BUILD ?= build/ccic
IHP_BUILD ?= build/ccic_ihp
# One job for the flow's own make: its synthesis rule names two files, and
# under a parallel make each of them got a Yosys run of its own
ORFS := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile
# Threads of every OpenROAD stage, fixed so that runs repeat
FLOW_THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
NUM_CORES ?= 8

RTL_FILES := $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv rtl/sky130/*.sv)))
IHP_RTL_FILES := $(sort $(wildcard rtl/*.sv rtl/ihp/*.sv))

.PHONY: synth ihp-synth floorplan pdn place repair cts grt droute eco eco2 finish gds views images utilization ci-place check-floorplan kit-views
FORCE:

# Rewrite a stamp only when the content of its inputs or the settings it is
# given change, so that a stage reruns only when something it reads differs
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) >$@.new
	@echo "settings: $(1)" >>$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run a stage, keep its log and show its own lines
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"
	@$(STAGE_ENV) $(OPENROAD) flow/$(1).tcl >$(FLOW_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  grep -E '^$(1):|ERROR|^Error' $(FLOW_BUILD)/logs/$(1).log; exit $$status
endef

# Run-time kit views
CCIC_KIT ?= $(abspath $(FLOW_BUILD)/kit)
KIT_VIEWS = $(CCIC_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(CCIC_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
kit-views: $(KIT_VIEWS)
$(KIT_VIEWS) &: flow/kit_views.sh
	sh flow/kit_views.sh $(CCIC_KIT)

# Synthesis, sky130
synth: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/sums/synth.sum: $(RTL_FILES) constraints/sky130/synth.mk constraints/sky130/func.sdc flow/kit_views.sh FORCE
	$(content_sum)
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/sums/synth.sum $(KIT_VIEWS)
	rm -rf $(FLOW_BUILD)/orfs
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "synth: running, log in $(FLOW_BUILD)/logs/synth.log"
	@$(ORFS) DESIGN_CONFIG=$(CURDIR)/constraints/sky130/synth.mk CCIC_KIT=$(CCIC_KIT) NUM_CORES=$(NUM_CORES) WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs synth \
	  >$(FLOW_BUILD)/logs/synth.log 2>&1 || (tail -n 20 $(FLOW_BUILD)/logs/synth.log; exit 1)
	cp $(FLOW_BUILD)/orfs/results/sky130hd/ccic/base/1_2_yosys.v $@
	sh flow/cell_count.sh $@ $(FLOW_BUILD)/orfs/reports/sky130hd/ccic/base/synth_stat.txt | tee $(FLOW_BUILD)/synth_cells.txt

# Synthesis, IHP reference. REMOVE_ABC_BUFFERS acts only in the flow's
# floorplan stage, which this reference never reaches, so ABC's buffers are
# removed here with the same remove_buffers, and nets are buffered again only
# where the Liberty limits bind.
ihp-synth: $(IHP_BUILD)/synth.v
$(IHP_BUILD)/sums/synth.sum: $(IHP_RTL_FILES) constraints/ihp/synth.mk constraints/ihp/func.sdc flow/ihp_buffers.tcl FORCE
	$(content_sum)
$(IHP_BUILD)/synth.v: $(IHP_BUILD)/sums/synth.sum
	rm -rf $(IHP_BUILD)/orfs
	@mkdir -p $(IHP_BUILD)/logs
	@echo "ihp-synth: running, log in $(IHP_BUILD)/logs/synth.log"
	@$(ORFS) DESIGN_CONFIG=$(CURDIR)/constraints/ihp/synth.mk NUM_CORES=$(NUM_CORES) WORK_HOME=$(CURDIR)/$(IHP_BUILD)/orfs synth \
	  >$(IHP_BUILD)/logs/synth.log 2>&1 || (tail -n 20 $(IHP_BUILD)/logs/synth.log; exit 1)
	@echo "ihp-synth: buffering, log in $(IHP_BUILD)/logs/buffers.log"
	@BUFFERS_IN=$(IHP_BUILD)/orfs/results/ihp-sg13g2/ccic_ihp/base/1_2_yosys.v BUFFERS_OUT=$@.new \
	  $(OPENROAD) flow/ihp_buffers.tcl >$(IHP_BUILD)/logs/buffers.log 2>&1 || (tail -n 20 $(IHP_BUILD)/logs/buffers.log; exit 1)
	mv $@.new $@
	{ sh flow/cell_count.sh $@; grep '^ihp_buffers:' $(IHP_BUILD)/logs/buffers.log; } | tee $(IHP_BUILD)/synth_cells.txt

# Floorplan, power grid, placement and repair settings, handed to the stages
# only, so that nothing else the top Makefile runs sees them
CORE_UTILIZATION ?= 46
# Core width of the frozen RTL's outline at 46% (synth-3); empty derives it
# from the netlist again
CORE_WIDTH ?= 5674.10
DIE_MARGIN ?= 12
MACRO_COLUMN_GAP ?= 60
MACRO_CHANNEL ?= 260
MACRO_HALO ?= 5
END_WIDTH ?= 150
CHANNEL_MOUTH ?= 30
SIGNAL_LAYERS ?= met1-met4
MET5_STRAPS ?= 7
MET5_STRAP_WIDTH ?= 8.0
SCAN_CHAINS ?= 8
PLACE_DENSITY ?= 0.50
# 1 in every run; make ci sets 0 (flow/place.tcl)
PLACE_TIMING_DRIVEN ?= 1
CELL_PAD ?= 1
SETUP_MARGIN ?= 0.2
GRT_SETUP_MARGIN ?= 0.15
MAX_WIRE_LENGTH ?= 500
STAGE_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) CCIC_KIT=$(CCIC_KIT) CORE_UTILIZATION=$(CORE_UTILIZATION) \
  CORE_WIDTH=$(CORE_WIDTH) DIE_MARGIN=$(DIE_MARGIN) MACRO_COLUMN_GAP=$(MACRO_COLUMN_GAP) \
  MACRO_CHANNEL=$(MACRO_CHANNEL) MACRO_HALO=$(MACRO_HALO) END_WIDTH=$(END_WIDTH) \
  CHANNEL_MOUTH=$(CHANNEL_MOUTH) SIGNAL_LAYERS=$(SIGNAL_LAYERS) MET5_STRAPS=$(MET5_STRAPS) \
  MET5_STRAP_WIDTH=$(MET5_STRAP_WIDTH) SCAN_CHAINS=$(SCAN_CHAINS) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
  CELL_PAD=$(CELL_PAD) SETUP_MARGIN=$(SETUP_MARGIN) MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH) GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ENGINE_COLUMNS=$(ENGINE_COLUMNS) ENGINE_ROOTS=$(ENGINE_ROOTS) TAP_CLUSTER=$(TAP_CLUSTER) TAP_DIAMETER=$(TAP_DIAMETER) REGION_CLUSTER=$(REGION_CLUSTER) REGION_DIAMETER=$(REGION_DIAMETER) \
  LEAF_CLUSTER=$(LEAF_CLUSTER) LEAF_DIAMETER=$(LEAF_DIAMETER) ENTRY_CELL=$(ENTRY_CELL) GROUP_ROOT_CELL=$(GROUP_ROOT_CELL) \
  REPEATER_CELL=$(REPEATER_CELL) ENGINE_ROOT_CELL=$(ENGINE_ROOT_CELL) COLUMN_CELL=$(COLUMN_CELL) TAP_CELL=$(TAP_CELL) REGION_CELL=$(REGION_CELL) LEAF_BUFFER=$(LEAF_BUFFER) CTS_INNER_SLEW=$(CTS_INNER_SLEW) CTS_GROUP_SLEW=$(CTS_GROUP_SLEW) CTS_GROUP_WIRE_RC=$(CTS_GROUP_WIRE_RC) CTS_ENGINE_WIRE_RC=$(CTS_ENGINE_WIRE_RC) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) GATE_CLUSTER=$(GATE_CLUSTER) GATE_DIAMETER=$(GATE_DIAMETER) CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  GRT_ADJUST_MET1=$(GRT_ADJUST_MET1) GRT_ADJUST_MET2=$(GRT_ADJUST_MET2) GRT_ADJUST_MET3=$(GRT_ADJUST_MET3) \
  GRT_ADJUST_MET4=$(GRT_ADJUST_MET4) DROUTE_END_ITER=$(DROUTE_END_ITER) ROUTE_THREADS=$(ROUTE_THREADS)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_WIDTH) $(DIE_MARGIN) $(MACRO_COLUMN_GAP) $(MACRO_CHANNEL) $(MACRO_HALO) $(END_WIDTH) $(CHANNEL_MOUTH)
PDN_SETTINGS = $(MET5_STRAPS) $(MET5_STRAP_WIDTH)
PLACE_SETTINGS = $(SIGNAL_LAYERS) $(SCAN_CHAINS) $(PLACE_DENSITY) $(CELL_PAD) $(PLACE_TIMING_DRIVEN)
REPAIR_SETTINGS = $(SIGNAL_LAYERS) $(SETUP_MARGIN) $(MAX_WIRE_LENGTH)

# Floorplan
floorplan: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/sums/floorplan.sum: $(FLOW_BUILD)/synth.v $(KIT_VIEWS) flow/floorplan.tcl flow/setup.tcl flow/pin_order.cfg FORCE
	$(call content_sum,$(FLOORPLAN_SETTINGS))
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/sums/floorplan.sum
	$(call run_stage,floorplan)

# Power grid
pdn: $(FLOW_BUILD)/2_pdn.odb
$(FLOW_BUILD)/sums/pdn.sum: $(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl flow/setup.tcl FORCE
	$(call content_sum,$(PDN_SETTINGS))
$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/sums/pdn.sum
	$(call run_stage,pdn)

# Placement, scan and repair
place: $(FLOW_BUILD)/4_repair.odb
$(FLOW_BUILD)/sums/place.sum: $(FLOW_BUILD)/2_pdn.odb flow/place.tcl flow/setup.tcl constraints/sky130/func.sdc FORCE
	$(call content_sum,$(PLACE_SETTINGS))
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/sums/place.sum
	$(call run_stage,place)

repair: $(FLOW_BUILD)/4_repair.odb
$(FLOW_BUILD)/sums/repair.sum: $(FLOW_BUILD)/3_place.odb flow/repair.tcl flow/setup.tcl constraints/sky130/func.sdc FORCE
	$(call content_sum,$(REPAIR_SETTINGS))
$(FLOW_BUILD)/4_repair.odb: $(FLOW_BUILD)/sums/repair.sum
	$(call run_stage,repair)

# Clock tree and timing repair with propagated clocks
ENGINE_COLUMNS ?= 10
ENGINE_ROOTS ?= 2
TAP_CLUSTER ?= 6
TAP_DIAMETER ?= 400
REGION_CLUSTER ?= 10
# Regions of 150 um left single gate copies in the sparse macro groups,
# which even the smallest inverter could not slow to the others
REGION_DIAMETER ?= 300
LEAF_CLUSTER ?= 16
LEAF_DIAMETER ?= 50
# Cell of each level of clk's tree; every clock pin must see an even number
# of inverters
ENTRY_CELL ?= sky130_fd_sc_hd__clkinv_16
GROUP_ROOT_CELL ?= sky130_fd_sc_hd__clkinv_16
REPEATER_CELL ?= sky130_fd_sc_hd__clkinv_16
ENGINE_ROOT_CELL ?= sky130_fd_sc_hd__clkbuf_16
COLUMN_CELL ?= sky130_fd_sc_hd__clkbuf_16
TAP_CELL ?= sky130_fd_sc_hd__clkbuf_16
REGION_CELL ?= sky130_fd_sc_hd__clkinv_8
LEAF_BUFFER ?= sky130_fd_sc_hd__clkbuf_8
# Slew at ss that balancing keeps on the tree's inner nets
CTS_INNER_SLEW ?= 0.5
# Slew at ss that balancing allows on the macro groups' tree nets
CTS_GROUP_SLEW ?= 0.6
# Clock wire resistance (kohm/um) and capacitance (pF/um) that balancing gives
# the tree nets in the macro groups and in the engine, comma-separated
CTS_GROUP_WIRE_RC ?= 0.216e-3,0.168e-3
CTS_ENGINE_WIRE_RC ?= 0.758e-3,0.2075e-3
CTS_CLUSTER_SIZE ?= 30
CTS_CLUSTER_DIAMETER ?= 80
GATE_CLUSTER ?= 8
GATE_DIAMETER ?= 50
HOLD_MARGIN ?= 0.05
CTS_SETUP_MARGIN ?= 0.3
CTS_SETTINGS = $(MAX_WIRE_LENGTH) $(ENGINE_COLUMNS) $(ENGINE_ROOTS) $(TAP_CLUSTER) $(TAP_DIAMETER) $(REGION_CLUSTER) $(REGION_DIAMETER) $(LEAF_CLUSTER) $(LEAF_DIAMETER) $(ENTRY_CELL) $(GROUP_ROOT_CELL) $(REPEATER_CELL) $(ENGINE_ROOT_CELL) $(COLUMN_CELL) $(TAP_CELL) $(REGION_CELL) $(LEAF_BUFFER) $(CTS_INNER_SLEW) $(CTS_GROUP_SLEW) $(CTS_GROUP_WIRE_RC) $(CTS_ENGINE_WIRE_RC) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(GATE_CLUSTER) $(GATE_DIAMETER) $(CTS_SETUP_MARGIN) $(HOLD_MARGIN)
cts: $(FLOW_BUILD)/5_cts.odb
$(FLOW_BUILD)/sums/cts.sum: $(FLOW_BUILD)/4_repair.odb flow/cts.tcl flow/clock_balance.tcl flow/setup.tcl constraints/sky130/func.sdc FORCE
	$(call content_sum,$(CTS_SETTINGS))
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/sums/cts.sum
	$(call run_stage,cts)

# Global routing with repair and antennas, then detailed routing and the final views
GRT_ADJUST_MET1 ?= 0.35
GRT_ADJUST_MET2 ?= 0.30
GRT_ADJUST_MET3 ?= 0.10
GRT_ADJUST_MET4 ?= 0.10
DROUTE_END_ITER ?= 64
# Threads of the detailed router; the count is fixed, since
# the router's result depends on it
ROUTE_THREADS ?= 8
GRT_SETTINGS = $(MAX_WIRE_LENGTH) $(GRT_ADJUST_MET1) $(GRT_ADJUST_MET2) $(GRT_ADJUST_MET3) $(GRT_ADJUST_MET4) $(GRT_SETUP_MARGIN) $(HOLD_MARGIN)
grt: $(FLOW_BUILD)/6_grt.odb
$(FLOW_BUILD)/sums/grt.sum: $(FLOW_BUILD)/5_cts.odb flow/grt.tcl flow/setup.tcl constraints/sky130/func.sdc FORCE
	$(call content_sum,$(GRT_SETTINGS))
$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/sums/grt.sum
	$(call run_stage,grt)

droute: $(FLOW_BUILD)/7_route.odb
$(FLOW_BUILD)/sums/droute.sum: $(FLOW_BUILD)/6_grt.odb flow/droute.tcl flow/setup.tcl FORCE
	$(call content_sum,$(DROUTE_END_ITER) $(ROUTE_THREADS))
$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/sums/droute.sum
	$(call run_stage,droute)

# ECO on the routed database, from parasitics extracted in sessions of their own
eco: $(FLOW_BUILD)/8_eco.odb
# The ECO's route takes back part of what its sizing gained: 0.15 ns in r2's
# first round, 0.17 and 0.10 ns in r3's two rounds (extracted after the route
# against the sizing's last figure). With 0.15 ns, r3's second round run again
# (trial eco3) reached +0.146 ns before its route and +0.086 ns after it,
# where r3 itself ended at -0.050 ns.
ECO_SETUP_MARGIN ?= 0.15
$(FLOW_BUILD)/sums/eco.sum: $(FLOW_BUILD)/7_route.odb flow/eco.tcl flow/extract.tcl flow/setup.tcl constraints/sky130/func.sdc FORCE
	$(call content_sum,$(HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(DROUTE_END_ITER) $(ROUTE_THREADS))
$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/sums/eco.sum
	@for rules in max min; do \
	  echo "extract: $$rules rules, log in $(FLOW_BUILD)/logs/extract_$$rules.log"; \
	  EXTRACT_RULES=$$rules $(STAGE_ENV) $(OPENROAD) flow/extract.tcl >$(FLOW_BUILD)/logs/extract_$$rules.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/extract_$$rules.log; exit 1; }; \
	done
	$(call eco_round,eco,8_eco.odb,7_route.odb,eco.sum)

# An ECO round whose route stops on a pin without access point exits with 3
# after naming the pin's net in OUT.access, and starts again in a new
# session, four times at most. The nets found stay valid while the round's
# inputs keep their checksum (SUM), so a make that is stopped keeps them.
define eco_round
	@mkdir -p $(FLOW_BUILD)/logs
	@cmp -s $(FLOW_BUILD)/sums/$(4) $(FLOW_BUILD)/$(2).access.sum || \
	  { rm -f $(FLOW_BUILD)/$(2).access; cp $(FLOW_BUILD)/sums/$(4) $(FLOW_BUILD)/$(2).access.sum; }
	@for start in 1 2 3 4 5; do \
	  echo "$(1): start $$start, log in $(FLOW_BUILD)/logs/$(1).log"; \
	  status=0; \
	  ECO_IN=$(FLOW_BUILD)/$(3) ECO_OUT=$(FLOW_BUILD)/$(2) $(STAGE_ENV) $(OPENROAD) flow/eco.tcl \
	    >$(FLOW_BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	  grep -E '^eco:|ERROR|^Error' $(FLOW_BUILD)/logs/$(1).log || true; \
	  [ $$status -eq 3 ] || exit $$status; \
	  cp $(FLOW_BUILD)/logs/$(1).log $(FLOW_BUILD)/logs/$(1)_start_$$start.log; \
	done; \
	echo "$(1): the route lost a pin's access point in five starts"; exit 1
endef

# A second ECO round on the first round's routed result, from its own
# extraction: the first round's routing and diodes change the parasitics that
# it repaired on (close-1: -0.062 ns before its route, -0.230 ns extracted
# after it; hold at ff +0.052 before, -0.080 after)
eco2: $(FLOW_BUILD)/8_eco_2.odb
$(FLOW_BUILD)/sums/eco2.sum: $(FLOW_BUILD)/8_eco.odb flow/eco.tcl flow/extract.tcl flow/setup.tcl constraints/sky130/func.sdc FORCE
	$(call content_sum,$(HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(DROUTE_END_ITER) $(ROUTE_THREADS))
$(FLOW_BUILD)/8_eco_2.odb: $(FLOW_BUILD)/sums/eco2.sum
	@for rules in max min; do \
	  echo "extract: first ECO round, $$rules rules, log in $(FLOW_BUILD)/logs/extract_eco_$$rules.log"; \
	  EXTRACT_RULES=$$rules EXTRACT_DB=$(FLOW_BUILD)/8_eco.odb EXTRACT_SPEF=$(FLOW_BUILD)/8_eco_$$rules.spef \
	    $(STAGE_ENV) $(OPENROAD) flow/extract.tcl >$(FLOW_BUILD)/logs/extract_eco_$$rules.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/extract_eco_$$rules.log; exit 1; }; \
	done
	$(call eco_round,eco_2,8_eco_2.odb,8_eco.odb,eco2.sum)

# The final database comes from the second ECO round unless ECO_ROUNDS=1.
# The first round's routing and diodes move the parasitics that it sized on:
# in r2 it reached +0.052 ns at ss before its route and -0.099 ns extracted
# after it, and a second round on that result (trial r2eco) changed 3 cells
# and 13 nets and ended at +0.053 ns extracted, hold +0.055 ns at ff. In r1,
# before the ECO's present order, the second round stopped on GRT-0116 and
# then on DRT-0352 (congested guides) in its first antenna round.
ECO_ROUNDS ?= 2
FINISH_IN = $(if $(filter 2,$(ECO_ROUNDS)),8_eco_2.odb,8_eco.odb)
STAGE_ENV += FINISH_IN=$(FLOW_BUILD)/$(FINISH_IN)
finish: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/sums/finish.sum: $(FLOW_BUILD)/$(FINISH_IN) flow/finish.tcl flow/setup.tcl constraints/sky130/func.sdc FORCE
	$(call content_sum,$(ECO_ROUNDS))
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/sums/finish.sum
	$(call run_stage,finish)
	@for rules in max nom min; do \
	  echo "extract: final database, $$rules rules"; \
	  EXTRACT_RULES=$$rules EXTRACT_DB=$(FLOW_BUILD)/final.odb EXTRACT_SPEF=$(FLOW_BUILD)/final_$$rules.spef \
	    $(STAGE_ENV) $(OPENROAD) flow/extract.tcl >$(FLOW_BUILD)/logs/extract_final_$$rules.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/extract_final_$$rules.log; exit 1; }; \
	done
	@FINISH_PART=timing $(STAGE_ENV) $(OPENROAD) flow/finish.tcl >$(FLOW_BUILD)/logs/finish_timing.log 2>&1; status=$$?; \
	  grep -E '^finish:|ERROR|^Error' $(FLOW_BUILD)/logs/finish_timing.log; exit $$status

# GDS: the final DEF's wiring with the kit's cell layouts
SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
gds: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream.py
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(IMAGE_LEFS)" -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd gds="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" \
	  -rd top=ccic -rd out=$(FLOW_BUILD)/final_new.gds -r flow/stream.py >$(FLOW_BUILD)/logs/stream.log 2>&1 || (tail -n 20 $(FLOW_BUILD)/logs/stream.log; exit 1)
	@grep '^stream:' $(FLOW_BUILD)/logs/stream.log
	mv $(FLOW_BUILD)/final_new.gds $@

include flow/views.mk

# Pictures of the floorplan and the placement
images: $(FLOW_BUILD)/floorplan.png $(FLOW_BUILD)/placement.png $(FLOW_BUILD)/routed.png
IMAGE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CCIC_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb
	echo "read_db $<; write_def $@" | $(OPENROAD) >/dev/null
$(FLOW_BUILD)/floorplan.png: $(FLOW_BUILD)/2_pdn.def flow/images.py
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" klayout -zz -r flow/images.py
$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.odb flow/images.py
	IMAGE_KIND=routed IMAGE_WIDTH=1500 IMAGE_DEF=$(FLOW_BUILD)/final.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" klayout -zz -r flow/images.py
$(FLOW_BUILD)/placement.png: $(FLOW_BUILD)/4_repair.def flow/images.py
	IMAGE_KIND=placement IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" klayout -zz -r flow/images.py

# CI: through global placement, then the checks that stop a bad floorplan
# early. A name in either SDC that matches nothing fails the run too. Each
# mode has a session of its own, so that make -j runs the two side by side.
CI_CHECKS = ci-checks-func ci-checks-shift
.PHONY: $(CI_CHECKS)
ci-place: $(CI_CHECKS)
$(CI_CHECKS): ci-checks-%: $(FLOW_BUILD)/3_place.odb
	@if CI_MODE=$* $(STAGE_ENV) $(OPENROAD) flow/ci_checks.tcl >$(FLOW_BUILD)/logs/ci_checks_$*.log 2>&1; \
	  then status=0; else status=1; fi; \
	  grep -E '^ci_checks:|ERROR|^Error' $(FLOW_BUILD)/logs/ci_checks_$*.log || true; \
	  if grep -E 'STA-[0-9]+\].*(not found|no valid objects)' $(FLOW_BUILD)/logs/ci_checks_$*.log; then \
	    echo "ci_checks: FAIL $*: a constraint matches nothing"; status=1; fi; \
	  exit $$status

# Floorplan and scan targets, on the placed design as it stands. It builds
# nothing, so that a setting given on the command line is checked, not used.
CHECK_DB ?= $(FLOW_BUILD)/3_place.odb
check-floorplan:
	@mkdir -p $(FLOW_BUILD)/logs
	@if CHECK_DB=$(CHECK_DB) $(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl >$(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	  then status=0; else status=1; fi; grep -v '^\[INFO' $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

# Utilization as the plan defines it, at the floorplan and on the final layout
utilization:
	@for stage in 1_floorplan final; do \
	  [ -f $(FLOW_BUILD)/$$stage.odb ] || { echo "utilization: FAIL no $(FLOW_BUILD)/$$stage.odb"; exit 1; }; \
	  if CHECK_DB=$(FLOW_BUILD)/$$stage.odb CHECK_LABEL=$$stage $(OPENROAD) scripts/utilization.tcl \
	    >$(FLOW_BUILD)/logs/utilization_$$stage.log 2>&1; then status=0; else status=1; fi; \
	  grep '^utilization:' $(FLOW_BUILD)/logs/utilization_$$stage.log || true; \
	  [ $$status -eq 0 ] && grep -q "^utilization: $$stage [0-9.]*%" $(FLOW_BUILD)/logs/utilization_$$stage.log || \
	    { echo "utilization: FAIL $$stage"; exit 1; }; \
	done
