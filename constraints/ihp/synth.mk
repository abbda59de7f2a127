# Interference canceller, IHP SG13G2 reference synthesis

CCIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ccic
export DESIGN_NICKNAME = ccic_ihp
export PLATFORM = ihp-sg13g2
# No pad ring, so none of the I/O views
export LOAD_ADDITIONAL_FILES = 0

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(CCIC_ROOT)/rtl/ccic_pkg.sv \
  $(filter-out $(CCIC_ROOT)/rtl/ccic_pkg.sv,$(sort $(wildcard $(CCIC_ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(CCIC_ROOT)/rtl/ihp/*.sv))
# Kit cells that the RTL instantiates; slang needs them named as black boxes
export SYNTH_BLACKBOXES = sg13g2_slgcp_1 sg13g2_lgcp_1
export SDC_FILE = $(CCIC_ROOT)/constraints/ihp/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12304

# SRAM views, all three corners from the platform
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Corners for repair
export CORNERS = slow fast

# Mapping, as for sky130hd: the ABC area script, with the kit's adder map left
# out and Yosys's own ABC pass skipped.
export ABC_AREA = 1
export ADDER_MAP_FILE =
# -nordff: keep registers out of memory read ports, so that the two kits keep
# the same registers.
export SYNTH_ARGS = -noabc -nordff
export SYNTH_HIERARCHICAL = 0
# Arrays in the RTL are registers (the state registers are written through a
# clock gate each, which Yosys's memory mapping refuses); the SRAMs are macros
export SYNTH_SLANG_ARGS = --no-implicit-memories
# The slot tables become ROMs of up to 10 kbit, which map to logic
export SYNTH_MEMORY_MAX_BITS = 16384

export NUM_CORES ?= 8
