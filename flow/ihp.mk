PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = mapusa_lin
export DESIGN_NICKNAME = mapusa_lin
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv)) $(sort $(wildcard $(RTL_DIR)/ihp/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# CORNERS
# Repair sees both corners, and synthesis maps against the slow one where setup binds.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8695

# The delay script left a 7 ns pipeline 1.25 ns short on this kit; the area script met it.
export ABC_AREA = 1

# Yosys's own generic ABC pass ahead of mapping did not finish on the 32 x 24 truncated multiplier
# in 20 minutes, while the mapping pass alone takes seconds on it.
export SYNTH_ARGS = -noabc

# Units stay modules, so that cells can be counted and the write side found by name. Constants
# still cross the boundaries, and flattened small modules keep the same path separator.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export SYNTH_OPT_HIER = 1
export SYNTH_HIER_SEPARATOR = /

# The scan flop has Q and Q_N, so every register is mapped to the same plain flop before it is
# swapped for sg13g2_sdfrbp_1.
export DONT_USE_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2

# The floorplan stage removes the buffers that ABC adds.
export REMOVE_ABC_BUFFERS = 1
