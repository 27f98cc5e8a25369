# HAND-OFF VIEWS
# Built from the final layout and sign-off's extraction of it, and timed against sign-off's own
# timing of it. No view depends on the layout's own make rules, so make views never starts a
# layout run. It checks instead that the SPEF is newer than the final database, DEF and GDS, and
# make signoff runs it after sign-off.
VIEWS_DIR ?= $(abspath $(BUILD))/views
VIEWS_LAYOUT ?= $(DESIGN_DIR)
VIEWS_SIGNOFF ?= $(abspath $(BUILD))/signoff/mapusa_lin
VIEWS_THREADS ?= $(THREADS)
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func capture shift

# Limits in ns: the model against the flat layout without derates, each SDC view against it, and
# the clock arrival between the view's reference register and sign-off's. The stated figures of
# VIEWS_GAP are measured optimism plus VIEWS_GAP_MARGIN.
VIEWS_TOLERANCE ?= 0.05
VIEWS_READBACK_TOLERANCE ?= 0.0001
VIEWS_READBACK_SHIFT ?= 0.005
VIEWS_GAP ?= scripts/views/model_gap.tsv
VIEWS_GAP_MARGIN ?= 0.005

VIEWS_GDS = $(VIEWS_DIR)/gds/mapusa_lin.gds
VIEWS_LEF = $(VIEWS_DIR)/lef/mapusa_lin.lef
VIEWS_NETLIST = $(VIEWS_DIR)/netlist/mapusa_lin.v
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/mapusa_lin_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/mapusa_lin_$(mode).sdc)
VIEWS_LIB = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/mapusa_lin_$(corner).lib)
VIEWS_REPORTS = $(VIEWS_DIR)/reports
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_INPUTS = $(VIEWS_DIR)/inputs.txt

VIEWS_ENV = PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) VIEW_NETLIST=$(VIEWS_NETLIST) \
	VIEW_SPEF=$(VIEWS_DIR)/spef/mapusa_lin_CORNER.spef
VIEWS_OPENROAD = $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -exit
VIEWS_STA = sta -threads 1 -no_init -exit

.PHONY: views views-gds views-lef views-netlist views-spef views-sdc views-liberty views-check views-readback \
	views-bad views-gds-bad views-check-bad views-check-understated views-readback-bad views-signoff-bad views-stated

views: views-gds views-lef views-netlist views-spef views-sdc views-liberty views-check views-readback views-bad

views-gds: $(VIEWS_REPORTS)/gds_check.txt
views-lef: $(VIEWS_REPORTS)/lef_check.txt
views-netlist: $(VIEWS_NETLIST)
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)
views-liberty: $(VIEWS_LIB)
views-check: $(VIEWS_REPORTS)/model_gap.rst
views-readback: $(VIEWS_REPORTS)/readback.rst
views-bad: views-gds-bad views-check-bad views-check-understated views-readback-bad views-signoff-bad

# INPUTS
$(VIEWS_INPUTS): $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef)
	mkdir -p $(@D)
	for input in final.odb final.def final.gds filled.gds; do \
		test -s $(VIEWS_LAYOUT)/$$input || { echo "missing $(VIEWS_LAYOUT)/$$input"; exit 1; }; \
		for spef in $^; do test $$spef -nt $(VIEWS_LAYOUT)/$$input || { echo "$$spef is older than $$input"; exit 1; }; done; \
	done
	ls -l --time-style=full-iso $(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT)/final.def $(VIEWS_LAYOUT)/final.gds \
		$(VIEWS_LAYOUT)/filled.gds $^ > $@

# GDS
# The flow's merged GDS with filler and decap cells and the density fill. A check's report is kept
# only when it passes, so a failed check runs again.
$(VIEWS_GDS): $(VIEWS_INPUTS)
	mkdir -p $(@D)
	cp $(VIEWS_LAYOUT)/filled.gds $@

$(VIEWS_REPORTS)/gds_check.txt: $(VIEWS_GDS) scripts/views/check_gds.py
	mkdir -p $(@D)
	scripts/views/check_gds.py --filled $(VIEWS_GDS) $(VIEWS_LAYOUT)/final.def | tee $@.tmp
	mv $@.tmp $@

# LEF
$(VIEWS_LEF): $(VIEWS_INPUTS) scripts/views/lef.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW_DB=$(VIEWS_LAYOUT)/final.odb VIEW_LEF=$@ $(VIEWS_OPENROAD) scripts/views/lef.tcl 2>&1 | tee $(VIEWS_LOGS)/lef.log
	test -s $@

$(VIEWS_REPORTS)/lef_check.txt: $(VIEWS_LEF) scripts/views/check_lef.py
	mkdir -p $(@D)
	scripts/views/check_lef.py $(VIEWS_LEF) $(VIEWS_LAYOUT)/final.def | tee $@.tmp
	mv $@.tmp $@

# NETLISTS
# mapusa_lin.v holds the logic alone, mapusa_lin.pg.v every cell with its supply pins.
$(VIEWS_NETLIST): $(VIEWS_INPUTS) scripts/views/netlist.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW_DB=$(VIEWS_LAYOUT)/final.odb VIEW_NETLIST=$@ VIEW_NETLIST_PHYSICAL=$(@D)/mapusa_lin.pg.v \
		$(VIEWS_OPENROAD) scripts/views/netlist.tcl 2>&1 | tee $(VIEWS_LOGS)/netlist.log
	grep -q "^NETLISTS written" $(VIEWS_LOGS)/netlist.log

# SPEF
# Sign-off's extraction at each corner, copied, because every sign-off run empties its folder.
$(VIEWS_DIR)/spef/mapusa_lin_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef $(VIEWS_INPUTS)
	mkdir -p $(@D)
	cp $< $@

# SDC
$(VIEWS_DIR)/sdc/mapusa_lin_%.sdc: $(VIEWS_SPEF) $(VIEWS_NETLIST) constraints/%.sdc scripts/views/sdc.tcl \
		scripts/views/session.tcl scripts/views/annotation.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEW_MODE=$* VIEW_CORNER=slow_1p08V_125C VIEW_CORNERS="$(VIEWS_CORNERS)" VIEW_SDC=$@ \
		$(VIEWS_OPENROAD) scripts/views/sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log
	grep -q "^SDC $* written" $(VIEWS_LOGS)/sdc_$*.log

# LIBERTY
# Each corner's model in a session of its own.
$(VIEWS_DIR)/lib/mapusa_lin_%.lib: $(VIEWS_DIR)/spef/mapusa_lin_%.spef $(VIEWS_NETLIST) constraints/func.sdc \
		scripts/views/model.tcl scripts/views/session.tcl scripts/views/annotation.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEW_MODE=func VIEW_CORNER=$* VIEW_LIBERTY=$@ \
		$(VIEWS_OPENROAD) scripts/views/model.tcl 2>&1 | tee $(VIEWS_LOGS)/model_$*.log
	grep -q "^MODEL $* written, corners loaded: $*$$" $(VIEWS_LOGS)/model_$*.log

# FLAT LAYOUT
# Each mode at each corner as sign-off times it, in a session of its own: worst slack and endpoint
# count by port group and for the mode, and in func mode the port-group figures for the models.
.PRECIOUS: $(VIEWS_REPORTS)/flat_%.tsv

define views_flat
$(VIEWS_REPORTS)/flat_$(1)_$(2).tsv: $(VIEWS_DIR)/spef/mapusa_lin_$(2).spef $(VIEWS_NETLIST) constraints/$(1).sdc scripts/views/flat.tcl \
		scripts/views/groups.tcl scripts/views/session.tcl scripts/views/annotation.tcl
	mkdir -p $$(@D) $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_FLAT=$$@.tmp \
		$(VIEWS_OPENROAD) scripts/views/flat.tcl 2>&1 | tee $(VIEWS_LOGS)/flat_$(1)_$(2).log
	grep -q "^FLAT $(1) $(2) written" $(VIEWS_LOGS)/flat_$(1)_$(2).log
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_flat,$(mode),$(corner)))))

# The flat sessions must find sign-off's own worst slack and timed endpoints, for each mode and
# corner and at each group of outputs, so that the model check and the read-back compare the
# views with what sign-off timed.
VIEWS_FLAT = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/flat_$(mode)_$(corner).tsv))
VIEWS_SIGNOFF_TIMING = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))

$(VIEWS_REPORTS)/signoff_match.txt: $(VIEWS_FLAT) $(VIEWS_SIGNOFF_TIMING) scripts/views/tables.py
	scripts/views/tables.py signoff $@.tmp --timing $(VIEWS_SIGNOFF)/timing $(VIEWS_FLAT)
	mv $@.tmp $@

# MODEL AGAINST FLAT
# Port-group slack of the model alone in a fresh OpenSTA session, against the flat layout's in
# func mode: without derates within VIEWS_TOLERANCE, with the 5% derates on both sides no more
# optimistic than VIEWS_GAP states, and never negative with the model. Each corner's table is
# kept beside its report.
$(VIEWS_REPORTS)/model_check_%.txt: $(VIEWS_DIR)/lib/mapusa_lin_%.lib $(VIEWS_REPORTS)/flat_func_%.tsv $(VIEWS_GAP) \
		scripts/views/check.tcl scripts/views/groups.tcl
	rm -f $@.tmp
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$* VIEW_LIBERTY=$< VIEW_FLAT=$(VIEWS_REPORTS)/flat_func_$*.tsv \
		VIEW_WRAPPER=$(VIEWS_REPORTS)/model_top_$*.v VIEW_REPORT=$@.tmp VIEW_TOLERANCE=$(VIEWS_TOLERANCE) \
		VIEW_GAP=$(VIEWS_GAP) VIEW_GAP_TABLE=$(VIEWS_REPORTS)/model_gap_$*.tsv \
		$(VIEWS_STA) scripts/views/check.tcl 2>&1 | tee $(VIEWS_LOGS)/model_check_$*.log
	mv $@.tmp $@

$(VIEWS_REPORTS)/model_gap.rst: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/model_check_$(corner).txt) \
		$(VIEWS_REPORTS)/signoff_match.txt scripts/views/tables.py
	scripts/views/tables.py gap $@ $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/model_gap_$(corner).tsv)

# STATED FIGURES
# make views-stated VIEWS_RUN=NAME rewrites VIEWS_GAP from this build's models: each group's
# measured optimism plus VIEWS_GAP_MARGIN, rounded up to 5 ps. The models are measured without
# the old figures, so a table that no longer holds can still be replaced.
VIEWS_STATED = $(VIEWS_DIR)/stated

$(VIEWS_STATED)/model_gap_%.tsv: $(VIEWS_DIR)/lib/mapusa_lin_%.lib $(VIEWS_REPORTS)/flat_func_%.tsv \
		scripts/views/check.tcl scripts/views/groups.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	rm -f $@.tmp
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$* VIEW_LIBERTY=$< VIEW_FLAT=$(VIEWS_REPORTS)/flat_func_$*.tsv \
		VIEW_WRAPPER=$(@D)/model_top_$*.v VIEW_REPORT=$(@D)/model_check_$*.txt VIEW_TOLERANCE=$(VIEWS_TOLERANCE) \
		VIEW_GAP_TABLE=$@.tmp $(VIEWS_STA) scripts/views/check.tcl 2>&1 | tee $(VIEWS_LOGS)/stated_$*.log
	mv $@.tmp $@

views-stated: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STATED)/model_gap_$(corner).tsv) scripts/views/tables.py
	test -n "$(VIEWS_RUN)" || { echo "name the run with VIEWS_RUN"; exit 1; }
	scripts/views/tables.py stated $(VIEWS_GAP) --margin $(VIEWS_GAP_MARGIN) --run "$(VIEWS_RUN)" \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STATED)/model_gap_$(corner).tsv)

# SDC READ-BACK
# Each SDC view in a fresh OpenSTA session with the netlist view and the corner's SPEF, against the
# flat layout on the committed constraints.
define views_readback
$(VIEWS_REPORTS)/readback_$(1)_$(2).txt: $(VIEWS_DIR)/sdc/mapusa_lin_$(1).sdc $(VIEWS_NETLIST) \
		$(VIEWS_DIR)/spef/mapusa_lin_$(2).spef $(VIEWS_REPORTS)/flat_$(1)_$(2).tsv scripts/views/readback.tcl \
		scripts/views/groups.tcl scripts/views/annotation.tcl
	rm -f $$@.tmp
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
		VIEW_SDC=$(VIEWS_DIR)/sdc/mapusa_lin_$(1).sdc VIEW_NETLIST=$(VIEWS_NETLIST) \
		VIEW_SPEF=$(VIEWS_DIR)/spef/mapusa_lin_$(2).spef VIEW_FLAT=$(VIEWS_REPORTS)/flat_$(1)_$(2).tsv \
		VIEW_REPORT=$$@.tmp VIEW_TOLERANCE=$(VIEWS_READBACK_TOLERANCE) VIEW_SHIFT_LIMIT=$(VIEWS_READBACK_SHIFT) \
		$(VIEWS_STA) scripts/views/readback.tcl 2>&1 | tee $(VIEWS_LOGS)/readback_$(1)_$(2).log
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_readback,$(mode),$(corner)))))

VIEWS_READBACK = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/readback_$(mode)_$(corner).txt))

$(VIEWS_REPORTS)/readback.rst: $(VIEWS_READBACK) $(VIEWS_REPORTS)/signoff_match.txt scripts/views/tables.py
	scripts/views/tables.py readback $@ $(VIEWS_READBACK)

# BAD INPUTS
# A fast model written with every corner loaded takes the slow corner's clock-to-output, and the
# check must reject it.
VIEWS_BAD = $(VIEWS_DIR)/bad

views-check-bad: $(VIEWS_REPORTS)/flat_func_fast_1p32V_m40C.tsv $(VIEWS_SPEF) $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_BAD) $(VIEWS_LOGS)
	rm -f $(VIEWS_BAD)/model_check.txt
	$(VIEWS_ENV) VIEW_MODE=func VIEW_CORNER=fast_1p32V_m40C VIEW_CORNERS="$(VIEWS_CORNERS)" \
		VIEW_LIBERTY=$(VIEWS_BAD)/mapusa_lin_fast_1p32V_m40C.lib \
		$(VIEWS_OPENROAD) scripts/views/model.tcl 2>&1 | tee $(VIEWS_LOGS)/model_bad.log
	grep -q "^MODEL fast_1p32V_m40C written, corners loaded: $(VIEWS_CORNERS)$$" $(VIEWS_LOGS)/model_bad.log
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=fast_1p32V_m40C \
		VIEW_LIBERTY=$(VIEWS_BAD)/mapusa_lin_fast_1p32V_m40C.lib VIEW_FLAT=$(VIEWS_REPORTS)/flat_func_fast_1p32V_m40C.tsv \
		VIEW_WRAPPER=$(VIEWS_BAD)/model_top.v VIEW_REPORT=$(VIEWS_BAD)/model_check.txt VIEW_TOLERANCE=$(VIEWS_TOLERANCE) \
		VIEW_GAP=$(VIEWS_GAP) VIEW_GAP_TABLE=$(VIEWS_BAD)/model_gap.tsv \
		$(VIEWS_STA) scripts/views/check.tcl 2>&1 | tee $(VIEWS_LOGS)/model_check_bad.log; test $$? -eq 1
	grep -q "^nominal tolerance .*: FAIL" $(VIEWS_BAD)/model_check.txt

# The slow model against a copy of the stated figures in which fft_ready's setup figure is 1 ps
# under the optimism measured in this build, so that this row alone must go over.
views-check-understated: $(VIEWS_REPORTS)/model_check_slow_1p08V_125C.txt
	mkdir -p $(VIEWS_BAD) $(VIEWS_LOGS)
	rm -f $(VIEWS_BAD)/model_check_understated.txt
	awk -F '\t' -v OFS='\t' 'FNR == NR { if ($$1 == "fft_in" && $$2 == "setup") measured = $$6; next } \
		$$1 == "fft_in" && $$2 == "setup" && $$3 == "slow_1p08V_125C" { $$4 = sprintf("%.4f", measured - 0.001); rows++ } \
		{ print } END { exit rows != 1 || measured == "" }' \
		$(VIEWS_REPORTS)/model_gap_slow_1p08V_125C.tsv $(VIEWS_GAP) > $(VIEWS_BAD)/model_gap_understated.tsv
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=slow_1p08V_125C \
		VIEW_LIBERTY=$(VIEWS_DIR)/lib/mapusa_lin_slow_1p08V_125C.lib VIEW_FLAT=$(VIEWS_REPORTS)/flat_func_slow_1p08V_125C.tsv \
		VIEW_WRAPPER=$(VIEWS_BAD)/model_top_understated.v VIEW_REPORT=$(VIEWS_BAD)/model_check_understated.txt \
		VIEW_TOLERANCE=$(VIEWS_TOLERANCE) VIEW_GAP=$(VIEWS_BAD)/model_gap_understated.tsv \
		VIEW_GAP_TABLE=$(VIEWS_BAD)/model_gap_understated_slow_1p08V_125C.tsv \
		$(VIEWS_STA) scripts/views/check.tcl 2>&1 | tee $(VIEWS_LOGS)/model_check_understated.log; test $$? -eq 1
	grep -q "^fft_in  *setup .*FAIL over stated$$" $(VIEWS_BAD)/model_check_understated.txt
	test "$$(grep -c "FAIL" $(VIEWS_BAD)/model_check_understated.txt)" -eq 2

# The func view with the FFT outputs' delays taken out, read back at slow: the group loses its
# endpoints, and the read-back must fail on that group and on the mode's count alone.
views-readback-bad: $(VIEWS_DIR)/sdc/mapusa_lin_func.sdc $(VIEWS_NETLIST) $(VIEWS_DIR)/spef/mapusa_lin_slow_1p08V_125C.spef \
		$(VIEWS_REPORTS)/flat_func_slow_1p08V_125C.tsv
	mkdir -p $(VIEWS_BAD) $(VIEWS_LOGS)
	rm -f $(VIEWS_BAD)/readback.txt
	grep -v -E '^set_output_delay .*\[get_ports \{fft_(valid|last|data\[[0-9]+\])\}\]$$' $< > $(VIEWS_BAD)/mapusa_lin_func.sdc
	grep -E '^set_output_delay .*\[get_ports \{fft_' $< | wc -l | tee $(VIEWS_BAD)/removed.txt
	test "$$(cat $(VIEWS_BAD)/removed.txt)" -gt 0
	! grep -q -E '^set_output_delay .*\{fft_' $(VIEWS_BAD)/mapusa_lin_func.sdc
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) VIEW_MODE=func VIEW_CORNER=slow_1p08V_125C \
		VIEW_SDC=$(VIEWS_BAD)/mapusa_lin_func.sdc VIEW_NETLIST=$(VIEWS_NETLIST) \
		VIEW_SPEF=$(VIEWS_DIR)/spef/mapusa_lin_slow_1p08V_125C.spef VIEW_FLAT=$(VIEWS_REPORTS)/flat_func_slow_1p08V_125C.tsv \
		VIEW_REPORT=$(VIEWS_BAD)/readback.txt VIEW_TOLERANCE=$(VIEWS_READBACK_TOLERANCE) VIEW_SHIFT_LIMIT=$(VIEWS_READBACK_SHIFT) \
		$(VIEWS_STA) scripts/views/readback.tcl 2>&1 | tee $(VIEWS_LOGS)/readback_bad.log; test $$? -eq 1
	grep -q "^fft_out  *setup .*FAIL endpoints$$" $(VIEWS_BAD)/readback.txt
	grep -q "^fft_out  *hold .*FAIL endpoints$$" $(VIEWS_BAD)/readback.txt
	test "$$(grep -c "FAIL" $(VIEWS_BAD)/readback.txt)" -eq 5

# Capture mode's flat figures offered as func mode's at slow: the worst setup slack and the
# endpoint counts differ from sign-off's, and the comparison must fail on them.
views-signoff-bad: $(VIEWS_REPORTS)/signoff_match.txt
	mkdir -p $(VIEWS_BAD)
	cp $(VIEWS_REPORTS)/flat_capture_slow_1p08V_125C.tsv $(VIEWS_BAD)/flat_func_slow_1p08V_125C.tsv
	scripts/views/tables.py signoff $(VIEWS_BAD)/signoff_match.txt --timing $(VIEWS_SIGNOFF)/timing \
		$(VIEWS_BAD)/flat_func_slow_1p08V_125C.tsv; test $$? -eq 1
	grep -q "^func  *slow_1p08V_125C  *mode  *setup .*FAIL$$" $(VIEWS_BAD)/signoff_match.txt

# The GDS check on the unfilled GDS must fail on fill alone.
views-gds-bad: $(VIEWS_REPORTS)/gds_check.txt
	mkdir -p $(VIEWS_BAD)
	scripts/views/check_gds.py --filled $(VIEWS_LAYOUT)/final.gds $(VIEWS_LAYOUT)/final.def > $(VIEWS_BAD)/gds_check.txt; \
		test $$? -eq 1
	test "$$(grep -c "^FAIL fill on" $(VIEWS_BAD)/gds_check.txt)" -eq 7
	test "$$(grep -c "^FAIL" $(VIEWS_BAD)/gds_check.txt)" -eq 7
