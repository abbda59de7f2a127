# Interference canceller, sky130 synthesis

CCIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CCIC_KIT ?= $(CCIC_ROOT)/build/ccic/kit

export DESIGN_NAME = ccic
export DESIGN_NICKNAME = ccic
export PLATFORM = sky130hd

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(CCIC_ROOT)/rtl/ccic_pkg.sv \
  $(filter-out $(CCIC_ROOT)/rtl/ccic_pkg.sv,$(sort $(wildcard $(CCIC_ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(CCIC_ROOT)/rtl/sky130/*.sv))
# Kit cells that the RTL instantiates; slang needs them named as black boxes
export SYNTH_BLACKBOXES = $(foreach size,1 2 4,sky130_fd_sc_hd__sdlclkp_$(size) sky130_fd_sc_hd__dlclkp_$(size))
export SDC_FILE = $(CCIC_ROOT)/constraints/sky130/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12304

# SRAM views, run-time copies made by flow/kit_views.sh
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(CCIC_KIT)/$(SRAM).lef
export ADDITIONAL_LIBS = $(CCIC_KIT)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Corners for repair
SC_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Mapping: the ABC area script, with the kit's adder map left out and Yosys's
# own ABC pass skipped. The speed script and the kit's adder cells give 20% to
# 34% fewer cells, but each misses setup at ss by 2 to 3 ns after placement
# (engine page, Mapping).
export ABC_AREA = 1
export ADDER_MAP_FILE =
# -nordff: keep registers out of memory read ports, so that every register of
# the RTL stays a register that the register-pairing proof can find.
export SYNTH_ARGS = -noabc -nordff
export SYNTH_HIERARCHICAL = 0
# Arrays in the RTL are registers (the state registers are written through a
# clock gate each, which Yosys's memory mapping refuses); the SRAMs are macros
export SYNTH_SLANG_ARGS = --no-implicit-memories
# The slot tables become ROMs of up to 10 kbit, which map to logic
export SYNTH_MEMORY_MAX_BITS = 16384

export NUM_CORES ?= 8
