SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

THREADS ?= 8
BUILD ?= build

# Targets run one at a time, each stage on THREADS cores. Several checks share build folders and
# sign-off's results, and with -j a sub-make also ran the router's fill step beside detailed
# routing (run R13).
.NOTPARALLEL:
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
# Synthesis and layout read the mission mode's constraints alone.
FLOW_SDC = constraints/func.sdc

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	RTL_DIR=$(abspath $(RTL_DIR)) PDK_ROOT=$(PDK_ROOT)

export PROJECT_DIR = $(CURDIR)
export DESIGN_DIR
export FLOW_HOME
export PDK_ROOT
STAGE = $(OPENROAD) -threads $(THREADS) -no_init -exit

.PHONY: test ci bench extra-saturation synth floorplan place cts route final gds signoff fill-checks synth-sky130 check-floorplan early \
	early-sky130 reset-cones reset-cones-bad feed-points scan-flush scan-flush-break clock-report \
	clock-report-bad outline-report outline-report-bad netlist-bench netlist-bench-bad own-checks signoff-run four-state four-state-bad clean FORCE

# TESTS
# The README's test command: sign-off's function checks on the RTL, the four-state reset check and
# the reset cone check on the RTL and on broken copies, then the flow through global placement, sign-off's early checks on
# the placed design and the sky130 netlist, and the floorplan and scan check.
test: bench four-state four-state-bad reset-cones reset-cones-bad place early check-floorplan synth-sky130 early-sky130

ci: test

bench:
	signoff run signoff/mapusa_lin.toml --only lock,design,bench,coverage,mutants

# The saturation of the EXTRA_SAMPLES counter takes 65,540 sweeps, about 67 million cycles, which is
# far beyond the sign-off bench's budget, so the test has this target of its own and runs outside CI.
LONG_BENCH = $(abspath $(BUILD))/long_bench
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

extra-saturation:
	rm -rf $(LONG_BENCH)
	mkdir -p $(LONG_BENCH)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" +define+FUNCTIONAL \
		--top-module mapusa_lin_tb --Mdir $(LONG_BENCH)/obj -o bench \
		tb/netlist/sg13g2_cells.sv $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
		$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(RTL_IHP) tb/mapusa_lin_tb.sv > $(LONG_BENCH)/build.log 2>&1
	$(LONG_BENCH)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=extra_saturation +period_ns=8.695 \
		| tee $(LONG_BENCH)/extra_saturation.log
	test "$$(grep -v '^- ' $(LONG_BENCH)/extra_saturation.log | tail -n 1)" = "BENCH PASS"
	! grep -q "BENCH FAIL" $(LONG_BENCH)/extra_saturation.log

early: $(DESIGN_DIR)/place.odb
	signoff run signoff/mapusa_lin.toml --early $(DESIGN_DIR)/place.odb

early-sky130: $(SKY130_DIR)/synth.v
	signoff run signoff/mapusa_lin_sky130.toml --early $(SKY130_DIR)/synth.v

# STAGE KEYS
# Each stage reruns when the content of its inputs changes, whatever their dates.
KEY = scripts/stage_key.sh

$(DESIGN_DIR)/synth.key: FORCE
	@$(KEY) $@ $(RTL_IHP) $(FLOW_SDC) flow/ihp.mk

$(SKY130_DIR)/synth.key: FORCE
	@$(KEY) $@ $(RTL_SKY130) $(FLOW_SDC) flow/sky130.mk

$(DESIGN_DIR)/floorplan.key: FORCE
	@$(KEY) $@ flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl $(FLOW_SDC)

$(DESIGN_DIR)/grid.key: FORCE
	@$(KEY) $@ flow/load.tcl flow/grid.tcl

$(DESIGN_DIR)/place.key: FORCE
	@$(KEY) $@ flow/settings.tcl flow/load.tcl flow/place.tcl flow/regions.tcl flow/stitch.tcl $(FLOW_SDC)

$(DESIGN_DIR)/cts.key: FORCE
	@$(KEY) $@ flow/settings.tcl flow/load.tcl flow/cts.tcl flow/clock_tree.tcl flow/balance.tcl flow/repair.tcl $(FLOW_SDC) \
		constraints/capture.sdc

$(DESIGN_DIR)/route.key: FORCE
	@$(KEY) $@ flow/ihp.mk flow/ihp_route.mk flow/settings.tcl flow/fastroute.tcl flow/antenna.tcl flow/decap.tcl flow/stage.sdc $(FLOW_SDC)

$(DESIGN_DIR)/grt_repair.key: FORCE
	@$(KEY) $@ flow/settings.tcl flow/load.tcl flow/parasitics.tcl flow/grt_repair.tcl $(FLOW_SDC) constraints/capture.sdc

$(DESIGN_DIR)/eco.key: FORCE
	@$(KEY) $@ flow/settings.tcl flow/load.tcl flow/parasitics.tcl flow/extract.tcl flow/eco.tcl flow/eco_fix.tcl $(FLOW_SDC)

$(DESIGN_DIR)/final.key: FORCE
	@mkdir -p $(DESIGN_DIR)
	@[ "$$(cat $(DESIGN_DIR)/final.from 2>/dev/null)" = "$(FINAL_FROM)" ] || echo $(FINAL_FROM) > $(DESIGN_DIR)/final.from
	@$(KEY) $@ flow/settings.tcl flow/load.tcl flow/final.tcl flow/ihp_route.mk $(DESIGN_DIR)/final.from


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

# CLOCK TREE
# The trunk and the tree's levels, their balance in a session of their own, then setup repair at the slow corner, and hold repair at each corner in
# func mode and in capture mode, one corner loaded at a time.
cts: $(DESIGN_DIR)/cts.odb
REPAIR = $(STAGE) flow/repair.tcl 2>&1 | tee

$(DESIGN_DIR)/cts.odb: $(DESIGN_DIR)/place.odb $(DESIGN_DIR)/cts.key
	$(STAGE) flow/cts.tcl 2>&1 | tee $(DESIGN_DIR)/cts.log
	$(STAGE) flow/balance.tcl 2>&1 | tee $(DESIGN_DIR)/balance.log
	REPAIR_KIND=setup REPAIR_CORNER=slow REPAIR_MODE=func REPAIR_INPUT=tree REPAIR_OUTPUT=setup \
		$(REPAIR) $(DESIGN_DIR)/setup.log
	REPAIR_KIND=hold REPAIR_CORNER=slow REPAIR_MODE=func REPAIR_INPUT=setup REPAIR_OUTPUT=hold_slow \
		$(REPAIR) $(DESIGN_DIR)/hold_slow.log
	REPAIR_KIND=hold REPAIR_CORNER=slow REPAIR_MODE=capture REPAIR_INPUT=hold_slow REPAIR_OUTPUT=hold_capture \
		$(REPAIR) $(DESIGN_DIR)/hold_capture.log
	REPAIR_KIND=hold REPAIR_CORNER=fast REPAIR_MODE=func REPAIR_INPUT=hold_capture REPAIR_OUTPUT=hold_fast \
		$(REPAIR) $(DESIGN_DIR)/hold_fast.log
	REPAIR_KIND=hold REPAIR_CORNER=fast REPAIR_MODE=capture REPAIR_INPUT=hold_fast REPAIR_OUTPUT=cts \
		$(REPAIR) $(DESIGN_DIR)/hold_fast_capture.log
	test -f $@

# ROUTING
# The flow's global and detailed routing stages, from the project's tree.
ROUTE_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/ihp_route.mk

route: $(DESIGN_DIR)/route.odb

$(DESIGN_DIR)/grt.odb: $(DESIGN_DIR)/cts.odb $(DESIGN_DIR)/route.key
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	cp $(DESIGN_DIR)/cts.odb $(ORFS_RESULTS)/4_cts.odb
	cp flow/stage.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ROUTE_MAKE) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

# Repair on global-route parasitics, one corner loaded at a time: design rules and setup at the slow
# corner, then hold at the fast corner in func and capture mode and at the slow corner, with antenna
# repair in the last session.
GRT_REPAIR = $(STAGE) flow/grt_repair.tcl 2>&1 | tee

$(DESIGN_DIR)/grt_repaired.odb: $(DESIGN_DIR)/grt.odb $(DESIGN_DIR)/grt_repair.key
	REPAIR_KIND=design REPAIR_CORNER=slow REPAIR_MODE=func REPAIR_INPUT=grt REPAIR_OUTPUT=grt_design \
		$(GRT_REPAIR) $(DESIGN_DIR)/grt_design.log
	REPAIR_KIND=setup REPAIR_CORNER=slow REPAIR_MODE=func REPAIR_INPUT=grt_design REPAIR_OUTPUT=grt_setup \
		$(GRT_REPAIR) $(DESIGN_DIR)/grt_setup.log
	REPAIR_KIND=hold REPAIR_CORNER=fast REPAIR_MODE=func REPAIR_INPUT=grt_setup REPAIR_OUTPUT=grt_hold_fast \
		$(GRT_REPAIR) $(DESIGN_DIR)/grt_hold_fast.log
	REPAIR_KIND=hold REPAIR_CORNER=fast REPAIR_MODE=capture REPAIR_INPUT=grt_hold_fast REPAIR_OUTPUT=grt_hold_capture \
		$(GRT_REPAIR) $(DESIGN_DIR)/grt_hold_capture.log
	REPAIR_KIND=hold REPAIR_CORNER=slow REPAIR_MODE=func REPAIR_INPUT=grt_hold_capture REPAIR_OUTPUT=grt_repaired \
		REPAIR_ANTENNAS=1 $(GRT_REPAIR) $(DESIGN_DIR)/grt_hold_slow.log
	test -f $@

$(DESIGN_DIR)/route.odb: $(DESIGN_DIR)/grt_repaired.odb
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/6_*
	cp $(DESIGN_DIR)/grt_repaired.odb $(ORFS_RESULTS)/5_1_grt.odb
	$(ROUTE_MAKE) do-5_2_route
	$(ROUTE_MAKE) do-5_3_fillcell
	cp $(ORFS_RESULTS)/5_3_fillcell.odb $@

# FINAL DATABASE AND GDS
final: $(DESIGN_DIR)/final.odb
gds: $(DESIGN_DIR)/final.gds

# The routed database as sign-off reads it, the ECO on its extracted parasitics, and the final
# database from the ECO.
$(DESIGN_DIR)/pre_eco.odb: $(DESIGN_DIR)/route.odb $(DESIGN_DIR)/final.key
	FINAL_INPUT=route FINAL_OUTPUT=pre_eco $(STAGE) flow/final.tcl 2>&1 | tee $(DESIGN_DIR)/pre_eco.log
	test -f $@

# The layout is extracted before the ECO, after it and after the repair of the nets that the
# ECO's routing left open, each time in a session of its own. The last extraction fails the stage
# on any partly routed net.
EXTRACT = $(STAGE) flow/extract.tcl 2>&1 | tee

$(DESIGN_DIR)/eco.odb: $(DESIGN_DIR)/pre_eco.odb $(DESIGN_DIR)/eco.key
	EXTRACT_INPUT=pre_eco EXTRACT_OUTPUT=pre_eco_extracted EXTRACT_CORNER=slow \
		$(EXTRACT) $(DESIGN_DIR)/pre_eco_extracted.log
	$(STAGE) flow/eco.tcl 2>&1 | tee $(DESIGN_DIR)/eco.log
	EXTRACT_INPUT=eco_routed EXTRACT_OUTPUT=eco_extracted EXTRACT_CORNER=slow \
		$(EXTRACT) $(DESIGN_DIR)/eco_extracted.log
	$(STAGE) flow/eco_fix.tcl 2>&1 | tee $(DESIGN_DIR)/eco_fix.log
	EXTRACT_INPUT=eco_fixed EXTRACT_OUTPUT=eco_fixed_extracted EXTRACT_CORNER=slow EXTRACT_COMPLETE=1 \
		$(EXTRACT) $(DESIGN_DIR)/eco_fixed_extracted.log
	cp $(DESIGN_DIR)/eco_fixed.odb $@

# The final database comes from the ECO. Its extraction gave sign-off's setup and hold slack of run
# R5 to 0.1 ps. ECO=0 builds it from the routed database instead.
ECO ?= 1
FINAL_FROM = $(if $(filter 1,$(ECO)),eco,route)

$(DESIGN_DIR)/final.odb: $(DESIGN_DIR)/$(FINAL_FROM).odb $(DESIGN_DIR)/final.key
	FINAL_INPUT=$(FINAL_FROM) FINAL_OUTPUT=final $(STAGE) flow/final.tcl 2>&1 | tee $(DESIGN_DIR)/final.log
	test -f $@

$(DESIGN_DIR)/final.gds: $(DESIGN_DIR)/final.odb
	cp $(DESIGN_DIR)/final.def $(ORFS_RESULTS)/6_final.def
	$(ROUTE_MAKE) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# IR FEED POINTS
# Generated from the grid and committed, since sign-off reads them from its configuration.
feed-points: $(DESIGN_DIR)/grid.odb
	FEED_DB=$(DESIGN_DIR)/grid.odb FEED_OUT=signoff/mapusa_lin.power.toml $(OPENROAD) -no_init -exit scripts/feed_points.tcl
	git diff --exit-code signoff/mapusa_lin.power.toml

# OWN CHECKS
# Each one also runs on a broken input, which it must reject.
scan-flush: $(DESIGN_DIR)/final.odb
	scripts/scan_flush.py --work $(DESIGN_DIR)/scan_flush $(DESIGN_DIR)/final.v

scan-flush-break: $(DESIGN_DIR)/final.odb
	scripts/scan_flush.py --break --work $(DESIGN_DIR)/scan_flush_break $(DESIGN_DIR)/final.v \
		| tee $(DESIGN_DIR)/scan_flush_break.txt || true
	grep -q "^FAIL chain 2 breaks" $(DESIGN_DIR)/scan_flush_break.txt
	grep -q "^SCAN FLUSH FAIL" $(DESIGN_DIR)/scan_flush_break.txt

four-state:
	BUILD=$(abspath $(BUILD))/four_state scripts/four_state.sh

four-state-bad:
	! BUILD=$(abspath $(BUILD))/four_state_bad scripts/four_state.sh --drop-reset=fft_valid

# No register but the AXI response and read registers may see s_axi_aresetn between clk_axi edges.
# The broken copies take the configuration's synchronous reset from axi_rst_n again, or clear the
# configuration registers with it.
RESET_CONES = scripts/reset_cones.py --synchronizer u_reset_seq.u_sync --synchronizer u_axi_sync_reset_sync
CONES_BAD = $(abspath $(BUILD))/reset_cones_bad

reset-cones:
	mkdir -p $(abspath $(BUILD))/reset_cones
	$(RESET_CONES) --work $(abspath $(BUILD))/reset_cones --report $(abspath $(BUILD))/reset_cones/report.txt

reset-cones-bad:
	rm -rf $(CONES_BAD)
	mkdir -p $(CONES_BAD)/sync $(CONES_BAD)/cleared
	cp -r $(RTL_DIR) $(CONES_BAD)/sync/rtl
	sed -i 's/if (!axi_sync_rst_n) begin/if (!axi_rst_n) begin/' $(CONES_BAD)/sync/rtl/lin_axi_regs.sv
	! cmp -s $(CONES_BAD)/sync/rtl/lin_axi_regs.sv $(RTL_DIR)/lin_axi_regs.sv
	! $(RESET_CONES) --rtl $(CONES_BAD)/sync/rtl --work $(CONES_BAD)/sync --report $(CONES_BAD)/sync/report.txt
	grep -q "^  cfg_r_ms reads axi_rst_n" $(CONES_BAD)/sync/report.txt
	cp -r $(RTL_DIR) $(CONES_BAD)/cleared/rtl
	patch -s -p1 -d $(CONES_BAD)/cleared < tests/faults/probes/config_async_reset.patch
	! $(RESET_CONES) --rtl $(CONES_BAD)/cleared/rtl --work $(CONES_BAD)/cleared --report $(CONES_BAD)/cleared/report.txt
	grep -q "reads cfg_r_ms" $(CONES_BAD)/cleared/report.txt

# Insertion delay and skew over every clock sink, by mode and corner.
CLOCK_DB ?= $(DESIGN_DIR)/final.odb
CHECK_DIR ?= $(DESIGN_DIR)/checks

# At slow and fast it reads the project's extraction of the final layout, whose names are the
# database's. Sign-off's own SPEF names the nets inside the hierarchy otherwise, so the report left
# those nets, gated clock nets among them, without parasitics and read up to 20 ps early (R11).
# The typical corner, which the flow does not extract, still reads sign-off's.
SIGNOFF_SPEF = $(abspath $(BUILD))/signoff/mapusa_lin/parasitics

clock-report: $(DESIGN_DIR)/fill_timing/extracted/base_slow.spef $(DESIGN_DIR)/fill_timing/extracted/base_fast.spef
	mkdir -p $(CHECK_DIR)/spef
	ln -sf $(DESIGN_DIR)/fill_timing/extracted/base_slow.spef $(CHECK_DIR)/spef/slow.spef
	ln -sf $(SIGNOFF_SPEF)/typ_1p20V_25C.spef $(CHECK_DIR)/spef/typ.spef
	ln -sf $(DESIGN_DIR)/fill_timing/extracted/base_fast.spef $(CHECK_DIR)/spef/fast.spef
	SPEF='$(CHECK_DIR)/spef/{corner}.spef' JOBS=4 scripts/clock_report.sh $(CLOCK_DB) $(CHECK_DIR)/clock_report

# The broken tree is timed on the same parasitics, so that it fails on its limits, not on a session error.
clock-report-bad: clock-report
	CLOCK_DB=$(CLOCK_DB) BAD_DB=$(CHECK_DIR)/clock_bad.odb $(OPENROAD) -no_init -exit scripts/clock_report_bad.tcl
	SPEF='$(CHECK_DIR)/spef/{corner}.spef' JOBS=4 scripts/clock_report.sh $(CHECK_DIR)/clock_bad.odb $(CHECK_DIR)/clock_bad; \
		test $$? -eq 1
	! grep -q "FAIL(session)" $(CHECK_DIR)/clock_bad/clock_report.txt

# Utilization and outline against the floorplan's rule.
OUTLINE_DB ?= $(DESIGN_DIR)/final.odb

outline-report:
	mkdir -p $(CHECK_DIR)
	OUTLINE_DB=$(OUTLINE_DB) OUTLINE_REPORT=$(CHECK_DIR)/outline_report.txt \
		$(OPENROAD) -no_init -exit scripts/outline_report.tcl

outline-report-bad:
	mkdir -p $(CHECK_DIR)
	OUTLINE_DB=$(OUTLINE_DB) BAD_DB=$(CHECK_DIR)/outline_bad.odb $(OPENROAD) -no_init -exit scripts/outline_report_bad.tcl
	OUTLINE_DB=$(CHECK_DIR)/outline_bad.odb NETLIST_DB=$(DESIGN_DIR)/floorplan.odb \
		OUTLINE_REPORT=$(CHECK_DIR)/outline_bad.txt $(OPENROAD) -no_init -exit scripts/outline_report.tcl; test $$? -eq 1

# The testbench on the IHP and the sky130 netlists; their streams must be identical.
NETBENCH = $(abspath $(BUILD))/netlist_bench
IHP_NETLIST ?= $(DESIGN_DIR)/final.v

netlist-bench: $(DESIGN_DIR)/final.odb $(SKY130_DIR)/synth.v
	scripts/netlist_bench.sh run --kit ihp --netlist $(IHP_NETLIST) --out $(NETBENCH)/ihp --tests all
	scripts/netlist_bench.sh run --kit sky130 --netlist $(SKY130_DIR)/synth.v --out $(NETBENCH)/sky130 --tests all
	scripts/netlist_bench.sh compare $(NETBENCH)/ihp $(NETBENCH)/sky130

netlist-bench-bad: netlist-bench
	! scripts/netlist_bench.sh compare --corrupt-word 1000 $(NETBENCH)/ihp $(NETBENCH)/sky130

own-checks: scan-flush scan-flush-break four-state four-state-bad clock-report clock-report-bad outline-report \
	outline-report-bad netlist-bench netlist-bench-bad

# The fill's own check on a broken copy, the density of each layer before and after fill, the
# density configuration through sign-off, and timing and the clock tree with the fill extracted.
fill-checks: fill-check-bad fill-density signoff-density fill-timing fill-timing-bad fill-clock-report

# SIGN-OFF
# After the filled GDS, three lanes run side by side, each a make of its own taking one target at a
# time with -k: sign-off, the density configuration and the hand-off views from sign-off's
# extraction; the fill's checks and the clock report on the fill timing's extraction; the other
# own checks and the long bench test. The density configuration follows sign-off, because the two
# decks together outgrow the machine's memory.
SIGNOFF_LANES = $(abspath $(BUILD))/signoff_lanes
LANE_SIGNOFF = signoff-run signoff-density views
LANE_FILL = fill-check-bad fill-density fill-timing fill-timing-bad fill-clock-report clock-report clock-report-bad
LANE_OWN = scan-flush scan-flush-break four-state four-state-bad outline-report outline-report-bad netlist-bench \
	netlist-bench-bad extra-saturation

signoff: $(DESIGN_DIR)/filled.gds early-sky130
	mkdir -p $(SIGNOFF_LANES)
	$(MAKE) --no-print-directory -k $(LANE_SIGNOFF) > $(SIGNOFF_LANES)/signoff.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory -k THREADS=4 $(LANE_FILL) > $(SIGNOFF_LANES)/fill.log 2>&1 & fill=$$!; \
	$(MAKE) --no-print-directory -k THREADS=2 $(LANE_OWN) > $(SIGNOFF_LANES)/own.log 2>&1 & own=$$!; \
	status=0; \
	for lane in signoff fill own; do \
		if wait $${!lane}; then echo "lane $$lane: done"; \
		else echo "lane $$lane: FAILED (see $(SIGNOFF_LANES)/$$lane.log)"; status=1; fi; \
	done; \
	exit $$status

# Four cores keep the kit's extra DRC rules, which run one partition a core at up to 7 GB each,
# inside the machine's memory beside the other checks.
SIGNOFF_THREADS ?= 4

# RECORD=1 writes the run's figures into runs/signoff.csv instead of comparing them, for a build
# whose layout or bench has moved them. The file is then committed, and the release run compares.
RECORD ?= 0

signoff-run: $(DESIGN_DIR)/filled.gds early-sky130
	signoff run signoff/mapusa_lin.toml -j $(SIGNOFF_THREADS) $(if $(filter 1,$(RECORD)),--record)

check-floorplan: $(DESIGN_DIR)/place.odb
	CHECK_DB=$(DESIGN_DIR)/floorplan.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(DESIGN_DIR)/grid.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(DESIGN_DIR)/place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(DESIGN_DIR) $(SKY130_DIR) $(ORFS_WORK)

include flow/views.mk
include flow/fill.mk
include flow/fill_timing.mk
