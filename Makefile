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

.PHONY: synth floorplan place synth-sky130 check-floorplan clean

# SYNTHESIS
synth: $(DESIGN_DIR)/synth.odb

$(DESIGN_DIR)/synth.odb: $(RTL_IHP) $(SDC) flow/ihp.mk
	mkdir -p $(DESIGN_DIR)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/ihp.mk synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(DESIGN_DIR)/synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(DESIGN_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth-sky130: $(SKY130_DIR)/synth.v

$(SKY130_DIR)/synth.v: $(RTL_SKY130) $(SDC) flow/sky130.mk
	mkdir -p $(SKY130_DIR)
	rm -f $(SKY130_RESULTS)/1_*
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/sky130.mk synth
	cp $(SKY130_REPORTS)/synth_stat.txt $(SKY130_DIR)/synth_stat.txt
	cp $(SKY130_RESULTS)/1_2_yosys.v $@

# FLOORPLAN AND GRID
floorplan: $(DESIGN_DIR)/grid.odb

$(DESIGN_DIR)/floorplan.odb: $(DESIGN_DIR)/synth.odb flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl $(SDC)
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(DESIGN_DIR)/floorplan.log
	test -f $@

$(DESIGN_DIR)/grid.odb: $(DESIGN_DIR)/floorplan.odb flow/load.tcl flow/grid.tcl
	$(STAGE) flow/grid.tcl 2>&1 | tee $(DESIGN_DIR)/grid.log
	test -f $@

# PLACEMENT
place: $(DESIGN_DIR)/place.odb

$(DESIGN_DIR)/place.odb: $(DESIGN_DIR)/grid.odb flow/settings.tcl flow/load.tcl flow/place.tcl flow/stitch.tcl $(SDC)
	$(STAGE) flow/place.tcl 2>&1 | tee $(DESIGN_DIR)/place.log
	test -f $@

check-floorplan: $(DESIGN_DIR)/place.odb
	CHECK_DB=$(DESIGN_DIR)/floorplan.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(DESIGN_DIR)/grid.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(DESIGN_DIR)/place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(DESIGN_DIR) $(SKY130_DIR) $(ORFS_WORK)
