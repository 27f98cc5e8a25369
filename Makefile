SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad

DESIGN_DIR = $(abspath $(BUILD))/mapusa_lin
SKY130_DIR = $(abspath $(BUILD))/mapusa_lin_sky130
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/mapusa_lin/base
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/mapusa_lin/base
SKY130_RESULTS = $(ORFS_WORK)/results/sky130hd/mapusa_lin_sky130/base
SKY130_REPORTS = $(ORFS_WORK)/reports/sky130hd/mapusa_lin_sky130/base

RTL_IHP = $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/ihp/*.sv)
RTL_SKY130 = $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/sky130/*.sv)
SDC = $(wildcard constraints/*.sdc)

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	RTL_DIR=$(abspath $(RTL_DIR)) PDK_ROOT=$(PDK_ROOT)

export PROJECT_DIR = $(CURDIR)
export DESIGN_DIR
export FLOW_HOME
export PDK_ROOT
STAGE = $(OPENROAD) -threads $(THREADS) -no_init -exit

.PHONY: test ci bench synth floorplan place synth-sky130 check-floorplan early early-sky130 clean FORCE

# TESTS
# The README's test command: sign-off's function checks on the RTL, then the flow through global
# placement, sign-off's early checks on the placed design and the sky130 netlist, and the floorplan
# and scan check.
test: bench place early check-floorplan synth-sky130 early-sky130

ci: test

bench:
	signoff run signoff/mapusa_lin.toml --only lock,design,bench,coverage,mutants

early: $(DESIGN_DIR)/place.odb
	signoff run signoff/mapusa_lin.toml --early $(DESIGN_DIR)/place.odb

early-sky130: $(SKY130_DIR)/synth.v
	signoff run signoff/mapusa_lin_sky130.toml --early $(SKY130_DIR)/synth.v

# STAGE KEYS
# Each stage reruns when the content of its inputs changes, whatever their dates.
KEY = scripts/stage_key.sh

$(DESIGN_DIR)/synth.key: FORCE
	@$(KEY) $@ $(RTL_IHP) $(SDC) flow/ihp.mk

$(SKY130_DIR)/synth.key: FORCE
	@$(KEY) $@ $(RTL_SKY130) $(SDC) flow/sky130.mk

$(DESIGN_DIR)/floorplan.key: FORCE
	@$(KEY) $@ flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl $(SDC)

$(DESIGN_DIR)/grid.key: FORCE
	@$(KEY) $@ flow/load.tcl flow/grid.tcl

$(DESIGN_DIR)/place.key: FORCE
	@$(KEY) $@ flow/settings.tcl flow/load.tcl flow/place.tcl flow/stitch.tcl $(SDC)


# SYNTHESIS
synth: $(DESIGN_DIR)/synth.odb

$(DESIGN_DIR)/synth.odb: $(DESIGN_DIR)/synth.key
	mkdir -p $(DESIGN_DIR)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/ihp.mk synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(DESIGN_DIR)/synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(DESIGN_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth-sky130: $(SKY130_DIR)/synth.v

$(SKY130_DIR)/synth.v: $(SKY130_DIR)/synth.key
	mkdir -p $(SKY130_DIR)
	rm -f $(SKY130_RESULTS)/1_*
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/sky130.mk synth
	cp $(SKY130_REPORTS)/synth_stat.txt $(SKY130_DIR)/synth_stat.txt
	cp $(SKY130_RESULTS)/1_2_yosys.v $@

# FLOORPLAN AND GRID
floorplan: $(DESIGN_DIR)/grid.odb

$(DESIGN_DIR)/floorplan.odb: $(DESIGN_DIR)/synth.odb $(DESIGN_DIR)/floorplan.key
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(DESIGN_DIR)/floorplan.log
	test -f $@

$(DESIGN_DIR)/grid.odb: $(DESIGN_DIR)/floorplan.odb $(DESIGN_DIR)/grid.key
	$(STAGE) flow/grid.tcl 2>&1 | tee $(DESIGN_DIR)/grid.log
	test -f $@

# PLACEMENT
place: $(DESIGN_DIR)/place.odb

$(DESIGN_DIR)/place.odb: $(DESIGN_DIR)/grid.odb $(DESIGN_DIR)/place.key
	$(STAGE) flow/place.tcl 2>&1 | tee $(DESIGN_DIR)/place.log
	test -f $@

check-floorplan: $(DESIGN_DIR)/place.odb
	CHECK_DB=$(DESIGN_DIR)/floorplan.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(DESIGN_DIR)/grid.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(DESIGN_DIR)/place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(DESIGN_DIR) $(SKY130_DIR) $(ORFS_WORK)
