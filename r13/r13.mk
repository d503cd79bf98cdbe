# Release 1.3: release 1.1's function at 1.1 GHz, laid out with release 1.2's implementation on release 1.0's
# outline. Everything is built under $(R13_BUILD), apart from releases 1.0 to 1.2 and S4.

-include r13/bench.mk

# Layout, with the settings layers of release 1.2 and 1.3 over those of 1.0
# R13_PNR_DIR and R13_LAYER may name a trial folder and further layers; each folder keeps its own stamps. 1.3 is
# judged at four threads, and a run repeats exactly only at the same count.
R13_SETTINGS := flow/hazel_cls/settings_1.2.tcl flow/hazel_cls/settings_1.3.tcl
R13_PNR_DIR ?= $(R13_BUILD)/pnr
R13_LAYER ?= $(R13_SETTINGS)
R13_THREADS := 4
R13L_PNR_DIR := $(R13_PNR_DIR)
R13L_STAMPS := $(R13_PNR_DIR)/stamps
R13L_LAYER := $(R13_LAYER)
R13L_NETLIST := $(R13_SYNTH_NETLIST)
R13L_FLOORPLAN_INPUTS := $(STAMPS)/synth_rule_slots $(R13_STAMPS)/constraints.sha
R13L_PNR_ENV := NETLIST=$(R13_SYNTH_NETLIST) PNR_DIR=$(R13_PNR_DIR) FLOW_SDC=constraints/r13/flow.sdc \
    FLOW_LAYER="$(R13_LAYER)" THREADS=$(R13_THREADS)

.PHONY: floorplan-1.3 place-1.3 cts-1.3 route-1.3 layout-1.3
floorplan-1.3: $(R13_PNR_DIR)/1_floorplan.odb
place-1.3: $(R13_PNR_DIR)/3_place.odb
cts-1.3: $(R13_PNR_DIR)/4_cts.odb
route-1.3: $(R13_PNR_DIR)/5_route.odb
layout-1.3: $(R13_PNR_DIR)/final.gds
$(eval $(call full_layout,R13L))

# Sign-off of 1.3, then its own checks
# The frozen check compares 1.3's ports and pin order with release 1.0's layout, and the chains are held to
# those of 1.2, so both are built first in the same make call.
R13_OWN_CHECKS := PNR_DIR=$(R13_PNR_DIR) SCAN_DIR=$(R13_BUILD)/scan SCAN_SETTINGS="flow/hazel_cls/setup.tcl $(R13_SETTINGS)" \
    XPROP_DIR=$(R13_BUILD)/xprop XPROP_NETLISTS="$(R13_SYNTH_NETLIST) $(R13_PNR_DIR)/final.v" MODE_SDC_DIR=constraints/r13 \
    TARGETS_DIR=$(R13_BUILD)/targets TARGETS_STAGES=final TARGETS_SLVT_LIMIT=25.0 TARGETS_PORT_DISTANCE_LIMIT=15 \
    CLOCKS_DIR=$(R13_BUILD)/clocks CLOCKS_STAGES=final CLOCKS_HOLD_LIMIT=2900 CLOCKS_SLEW_LIMIT=90
R13_CHECK_ENV := NETLIST=$(R13_SYNTH_NETLIST) PNR_DIR=$(R13_PNR_DIR) FLOW_SDC=constraints/r13/flow.sdc \
    FLOW_LAYER="$(R13_SETTINGS)"
R13_CHECKS_DIR := $(R13_BUILD)/checks

.PHONY: signoff-1.3 own-checks-1.3 check-withdrawn-1.3 check-sdc-1.3 check-sdc-1.3-bad check-floorplan-1.3 \
    check-floorplan-1.3-bad chain-lengths-1.3 report-clocks-slew-bad report-targets-distance-bad
signoff-1.3: layout-1.3 layout layout-1.2 r13-tb r13-fault-patches
	status=0; \
	signoff run signoff/$(DESIGN)_1.3.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.3 || status=1; \
	exit $$status

own-checks-1.3: layout-1.3
	$(MAKE) --no-print-directory check-withdrawn-1.3 check-bench-1.3 check-bench-1.3-bad check-sdc-1.3 check-sdc-1.3-bad \
	    check-floorplan-1.3 check-floorplan-1.3-bad
	$(MAKE) --no-print-directory $(R13_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks
	$(MAKE) --no-print-directory chain-lengths-1.3 report-clocks-slew-bad report-targets-distance-bad

check-withdrawn-1.3: release
	scripts/check_withdrawn.sh $(RELEASE) $(R13_SYNTH_NETLIST) $(R13_RTL_FILES) \
	    $(wildcard $(R13_PNR_DIR)/*.v $(R13_PNR_DIR)/*.def $(R13_PNR_DIR)/*.gds)

# 1.3's mode constraints against the locked ones: only the statements of r13/sdc_changes.txt may differ
R13_SDC_DIFFERENCES := func:5 shift:2 flow:5
check-sdc-1.3:
	@for entry in $(R13_SDC_DIFFERENCES); do \
	    mode=$${entry%%:*}; \
	    python3 scripts/compare_sdc.py constraints/$$mode.sdc constraints/r13/$$mode.sdc \
	        --settings flow/hazel_cls/setup.tcl $(R13_SETTINGS) --accept r13/sdc_changes.txt --differences $${entry#*:} || exit 1; \
	done

# The same comparison on 1.3's function constraints with the key budget changed, which must fail
check-sdc-1.3-bad:
	@mkdir -p $(R13_CHECKS_DIR)/sdc_bad
	@sh tests/cases/sdc_r13_budget.sh $(R13_CHECKS_DIR)/sdc_bad
	@if python3 scripts/compare_sdc.py constraints/func.sdc $(R13_CHECKS_DIR)/sdc_bad/func.sdc \
	        --settings flow/hazel_cls/setup.tcl $(R13_SETTINGS) --accept r13/sdc_changes.txt --differences 5 \
	        > $(R13_CHECKS_DIR)/sdc_bad/check.log 2>&1; then \
	    echo "check-sdc-1.3-bad: FAIL: a changed key budget passed"; exit 1; \
	fi; \
	grep -q '^compare_sdc: FAIL: ' $(R13_CHECKS_DIR)/sdc_bad/check.log || { echo "check-sdc-1.3-bad: FAIL: no verdict"; exit 1; }; \
	grep -E -- '-max 600|^compare_sdc: (error|FAIL)' $(R13_CHECKS_DIR)/sdc_bad/check.log; \
	echo "check-sdc-1.3-bad: PASS: the changed key budget fails as it must"

# Floorplan, macro count and scan chains of 1.3's placed design
check-floorplan-1.3: $(R13_PNR_DIR)/3_place.def
	$(R13_CHECK_ENV) CHECK_DEF=$(R13_PNR_DIR)/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl

# The same check on a copy of the placed design less one leaf macro, which must fail on the count
check-floorplan-1.3-bad: $(R13_PNR_DIR)/3_place.def
	@mkdir -p $(R13_CHECKS_DIR)/macro_removed
	@python3 tests/cases/floorplan_macro_removed.py $< $(R13_CHECKS_DIR)/macro_removed/3_place.def
	@$(R13_CHECK_ENV) CHECK_DEF=$(R13_CHECKS_DIR)/macro_removed/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(R13_CHECKS_DIR)/macro_removed/check.log 2>&1; status=$$?; \
	    grep '^check_floorplan: ' $(R13_CHECKS_DIR)/macro_removed/check.log | grep -v ': pass: '; \
	    if [ $$status -ne 0 ] && grep -q '^check_floorplan: FAIL: 20 macros for RULE_SLOTS = 6' $(R13_CHECKS_DIR)/macro_removed/check.log; then \
	        echo "check-floorplan-1.3-bad: PASS: a missing macro fails as it must"; \
	    else \
	        echo "check-floorplan-1.3-bad: FAIL: a missing macro was not caught"; exit 1; \
	    fi

# Each chain of 1.3 on the clock of the same chain of 1.2, and as long within a few flops
$(R13_BUILD)/scan/chains_1.2.txt: $(R12_PNR_DIR)/final.v $(NETLIST_CELLS)/done scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(R12_PNR_DIR)/final.v --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' --out $@

chain-lengths-1.3: $(R13_BUILD)/scan/chains_1.2.txt
	@test -s $(R13_BUILD)/scan/chains.txt || { echo "chain-lengths: FAIL: no chain list of 1.3, run scan-sim first"; exit 1; }
	python3 scripts/compare_chains.py $(R13_BUILD)/scan/chains.txt $< --tolerance $(CHAIN_TOLERANCE)

# The clock-pin slew bound on S4's routed layout, whose rank 9 gate is clocked at 105 ps, must fail
report-clocks-slew-bad: layout-s4
	@mkdir -p $(R13_CHECKS_DIR)/slew_bad
	@RULE_SLOTS=$(S4_SLOTS) $(MAKE) --no-print-directory report-clocks PNR_DIR=$(S4_PNR_DIR) MODE_SDC_DIR=constraints/s4 \
	    CLOCKS_DIR=$(R13_CHECKS_DIR)/slew_bad CLOCKS_STAGES=final CLOCKS_SLEW_LIMIT=90 \
	    > $(R13_CHECKS_DIR)/slew_bad/check.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q 'report_clocks: FAIL: core_clk SS: clock-pin slew [0-9.]* ps at .*, more than 90 ps' \
	            $(R13_CHECKS_DIR)/slew_bad/check.log; then \
	        grep 'report_clocks: FAIL' $(R13_CHECKS_DIR)/slew_bad/check.log; \
	        echo "report-clocks-slew-bad: PASS: S4's layout fails the slew bound as it must"; \
	    else \
	        tail -n 5 $(R13_CHECKS_DIR)/slew_bad/check.log; \
	        echo "report-clocks-slew-bad: FAIL: S4's layout passed the slew bound"; exit 1; \
	    fi

# The port-register bound on 1.3's routed layout with one key port register moved 40 um, which must fail
report-targets-distance-bad: layout-1.3
	@mkdir -p $(R13_CHECKS_DIR)/distance_bad
	@$(MAKE) --no-print-directory report-targets-case $(R13_OWN_CHECKS) TARGETS_DIR=$(R13_CHECKS_DIR)/distance_bad \
	    TARGETS_CASE=tests/cases/targets_port_register_moved.tcl > $(R13_CHECKS_DIR)/distance_bad/check.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q 'report_targets: FAIL: core_clk: key port register .* is [0-9.]* um from key_data\[0\], more than 15 um' \
	            $(R13_CHECKS_DIR)/distance_bad/check.log; then \
	        grep 'report_targets: FAIL' $(R13_CHECKS_DIR)/distance_bad/check.log; \
	        echo "report-targets-distance-bad: PASS: a moved port register fails as it must"; \
	    else \
	        tail -n 5 $(R13_CHECKS_DIR)/distance_bad/check.log; \
	        echo "report-targets-distance-bad: FAIL: a moved port register was not caught"; exit 1; \
	    fi

# Copy of 1.3's routed layout for the run record, 640 pixels wide with 256 colours
.PHONY: runs-pictures-1.3
runs-pictures-1.3: $(R13_PNR_DIR)/final.gds
	@test -s $(R13_PNR_DIR)/pictures/final_all.png || { echo "pictures: FAIL: no $(R13_PNR_DIR)/pictures/final_all.png"; exit 1; }
	convert $(R13_PNR_DIR)/pictures/final_all.png -resize 640x -colors 256 PNG8:runs/layout_1.3.png
