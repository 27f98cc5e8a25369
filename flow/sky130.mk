PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

# DESIGN
export DESIGN_NAME = mapusa_lin
export DESIGN_NICKNAME = mapusa_lin_sky130
export PLATFORM = sky130hd
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv)) $(sort $(wildcard $(RTL_DIR)/sky130/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# MACROS
# The SRAM has only a typical view, so its figures are estimates.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 10000

# The stock adder map and delay script gave slower pipelines on this kit than plain area mapping,
# and Yosys's generic ABC pass does not finish on the truncated multipliers.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Same hierarchy as the IHP build, so both can be counted by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export SYNTH_OPT_HIER = 1
export SYNTH_HIER_SEPARATOR = /
