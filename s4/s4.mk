# Derivative S4: release 1.1's function at four rule slots and 17 macros, laid out with release 1.2's
# implementation on an outline of its own. Everything is built under $(S4_BUILD), apart from releases 1.0
# to 1.2.

S4_TB_DIR := $(S4_BUILD)/tb
S4_FAULT_DIR := $(S4_BUILD)/faults
S4_SETTINGS := flow/hazel_cls/settings_1.2.tcl flow/hazel_cls/settings_s4.tcl

.PHONY: s4-tb s4-sim s4-fault-patches

# The bench and model of release 1.1, copied for S4's design file; the bench reads the slot count from the
# ID register and runs unchanged.
s4-tb: $(S4_TB_DIR)/done
$(S4_TB_DIR)/done: $(ECO_TB_DIR)/done
	rm -rf $(S4_TB_DIR)
	mkdir -p $(S4_TB_DIR)
	cp $(ECO_BENCH_FILES) $(S4_TB_DIR)
	touch $@

# Each fault of release 1.1, planted in S4's RTL: the same edit, on the files that the S4 build writes
S4_FAULT_PATCHES := $(patsubst tests/faults/eco/%,$(S4_FAULT_DIR)/%,$(wildcard tests/faults/eco/*.patch))
s4-fault-patches: $(S4_FAULT_PATCHES)
$(S4_FAULT_DIR)/%.patch: tests/faults/eco/%.patch
	@mkdir -p $(@D)
	@grep -q '^--- a/build/eco/rtl/' $< || { echo "s4 faults: $< names no file of build/eco/rtl"; exit 1; }
	sed -E 's#^(---|\+\+\+) ([ab])/build/eco/rtl/#\1 \2/build/s4/rtl/#' $< > $@.tmp
	@! grep -q '^\(---\|+++\) [ab]/build/eco/' $@.tmp || { echo "s4 faults: $@ still names build/eco"; exit 1; }
	@mv $@.tmp $@

# Every run of S4's design file on its RTL, under the simulator, as for release 1.1
s4-sim: $(S4_RTL_DIR)/done $(S4_TB_DIR)/done
	$(MAKE) --no-print-directory eco-sim ECO_SIM_RTL=$(S4_RTL_DIR) ECO_SIM_DIR=$(S4_BUILD)/sim
	@grep -L 'RULE_SLOTS 4' $(S4_BUILD)/sim/*.log | grep . && { echo "s4-sim: FAIL: runs above did not print RULE_SLOTS 4"; exit 1; } || \
	    echo "s4-sim: every run printed RULE_SLOTS 4"

# Layout, with the settings layers of release 1.2 and S4 over those of 1.0
# S4 was judged at four threads, and a run repeats exactly only at the same count.
S4_PNR_DIR := $(S4_BUILD)/pnr
S4_LAYER ?= $(S4_SETTINGS)
S4_THREADS := 4
S4_NETLIST := $(S4_SYNTH_NETLIST)
S4_FLOORPLAN_INPUTS := $(S4_STAMPS)/synth_rule_slots $(S4_STAMPS)/constraints.sha
S4_PNR_ENV := NETLIST=$(S4_SYNTH_NETLIST) PNR_DIR=$(S4_PNR_DIR) FLOW_SDC=constraints/s4/flow.sdc FLOW_LAYER="$(S4_LAYER)" \
    THREADS=$(S4_THREADS) RULE_SLOTS=$(S4_SLOTS)

.PHONY: floorplan-s4 place-s4 cts-s4 route-s4 layout-s4
floorplan-s4: $(S4_PNR_DIR)/1_floorplan.odb
place-s4: $(S4_PNR_DIR)/3_place.odb
cts-s4: $(S4_PNR_DIR)/4_cts.odb
route-s4: $(S4_PNR_DIR)/5_route.odb
layout-s4: $(S4_PNR_DIR)/final.gds
$(eval $(call full_layout,S4))

# Sign-off of S4, then its own checks
# The frozen check compares S4's ports and pin order with release 1.0's layout, so that is built first, at
# RULE_SLOTS 6 in the same make call.
S4_OWN_CHECKS := PNR_DIR=$(S4_PNR_DIR) SCAN_DIR=$(S4_BUILD)/scan SCAN_SETTINGS="flow/hazel_cls/setup.tcl $(S4_SETTINGS)" \
    XPROP_DIR=$(S4_BUILD)/xprop XPROP_NETLISTS="$(S4_SYNTH_NETLIST) $(S4_PNR_DIR)/final.v" MODE_SDC_DIR=constraints/s4 \
    TARGETS_DIR=$(S4_BUILD)/targets TARGETS_STAGES=final TARGETS_SLVT_LIMIT=17.2 \
    CLOCKS_DIR=$(S4_BUILD)/clocks CLOCKS_STAGES=final CLOCKS_HOLD_LIMIT=2400
S4_CHECK_ENV := NETLIST=$(S4_SYNTH_NETLIST) PNR_DIR=$(S4_PNR_DIR) FLOW_SDC=constraints/s4/flow.sdc FLOW_LAYER="$(S4_SETTINGS)" \
    RULE_SLOTS=$(S4_SLOTS)

.PHONY: scan-split-s4-bad signoff-s4 own-checks-s4 check-withdrawn-s4 check-floorplan-s4 check-floorplan-s4-bad check-sdc-s4 check-sdc-s4-bad \
    chain-balance-s4 chain-balance-s4-bad
signoff-s4: layout-s4 layout s4-tb s4-fault-patches
	status=0; \
	signoff run signoff/$(DESIGN)_s4.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-s4 || status=1; \
	exit $$status

own-checks-s4: layout-s4
	$(MAKE) --no-print-directory check-withdrawn-s4 check-sdc-s4 check-sdc-s4-bad check-floorplan-s4 check-floorplan-s4-bad
	RULE_SLOTS=$(S4_SLOTS) $(MAKE) --no-print-directory $(S4_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks
	$(MAKE) --no-print-directory chain-balance-s4 chain-balance-s4-bad scan-split-s4-bad

check-withdrawn-s4: release
	scripts/check_withdrawn.sh $(RELEASE) $(S4_SYNTH_NETLIST) $(S4_RTL_FILES) \
	    $(wildcard $(S4_PNR_DIR)/*.v $(S4_PNR_DIR)/*.def $(S4_PNR_DIR)/*.gds)

# S4's mode constraints against the locked ones: only the scan port groups may differ, as the settings split them
S4_CHECKS_DIR := $(S4_BUILD)/checks
check-sdc-s4:
	@for mode in func shift flow; do \
	    python3 scripts/compare_sdc.py constraints/$$mode.sdc constraints/s4/$$mode.sdc \
	        --settings flow/hazel_cls/setup.tcl $(S4_SETTINGS) || exit 1; \
	done

# The same comparison on S4's function constraints with one budget changed, which must fail
check-sdc-s4-bad:
	@mkdir -p $(S4_CHECKS_DIR)/sdc_bad
	@sh tests/cases/sdc_s4_budget.sh $(S4_CHECKS_DIR)/sdc_bad
	@if python3 scripts/compare_sdc.py constraints/func.sdc $(S4_CHECKS_DIR)/sdc_bad/func.sdc \
	        --settings flow/hazel_cls/setup.tcl $(S4_SETTINGS) > $(S4_CHECKS_DIR)/sdc_bad/check.log 2>&1; then \
	    echo "check-sdc-s4-bad: FAIL: a changed budget passed"; exit 1; \
	fi; \
	grep -q '^compare_sdc: FAIL: ' $(S4_CHECKS_DIR)/sdc_bad/check.log || { echo "check-sdc-s4-bad: FAIL: no verdict"; exit 1; }; \
	grep -E -- '-max 600|^compare_sdc: FAIL' $(S4_CHECKS_DIR)/sdc_bad/check.log; \
	echo "check-sdc-s4-bad: PASS: the changed budget fails as it must"

# Floorplan, macro count and scan chains of S4's placed design
check-floorplan-s4: $(S4_PNR_DIR)/3_place.def
	$(S4_CHECK_ENV) CHECK_DEF=$(S4_PNR_DIR)/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl

# The same check on a copy of the placed design less one leaf macro, which must fail on the count
check-floorplan-s4-bad: $(S4_PNR_DIR)/3_place.def
	@mkdir -p $(S4_CHECKS_DIR)/macro_removed
	@python3 tests/cases/floorplan_macro_removed.py $< $(S4_CHECKS_DIR)/macro_removed/3_place.def
	@$(S4_CHECK_ENV) CHECK_DEF=$(S4_CHECKS_DIR)/macro_removed/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(S4_CHECKS_DIR)/macro_removed/check.log 2>&1; status=$$?; \
	    grep '^check_floorplan: ' $(S4_CHECKS_DIR)/macro_removed/check.log | grep -v ': pass: '; \
	    if [ $$status -ne 0 ] && grep -q '^check_floorplan: FAIL: 16 macros for RULE_SLOTS = 4' $(S4_CHECKS_DIR)/macro_removed/check.log; then \
	        echo "check-floorplan-s4-bad: PASS: a missing macro fails as it must"; \
	    else \
	        echo "check-floorplan-s4-bad: FAIL: a missing macro was not caught"; exit 1; \
	    fi

# Longest chain within 5% of the mean, on the chain list that scan-sim traced
S4_CHAIN_TOLERANCE_PCT := 5
chain-balance-s4:
	@test -s $(S4_BUILD)/scan/chains.txt || { echo "chain-balance: FAIL: no chain list of S4, run scan-sim first"; exit 1; }
	python3 scripts/check_chain_balance.py $(S4_BUILD)/scan/chains.txt --tolerance-pct $(S4_CHAIN_TOLERANCE_PCT)

# The chain trace of S4's final netlist with the six-slot split (14 core_clk chains) must fail on chain 13
scan-split-s4-bad: $(S4_PNR_DIR)/final.v $(NETLIST_CELLS)/done
	@mkdir -p $(S4_CHECKS_DIR)
	@if python3 scripts/scan_chains.py $< --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' \
	        --settings flow/hazel_cls/setup.tcl --out $(S4_CHECKS_DIR)/chains_six_slot.txt > $(S4_CHECKS_DIR)/chains_six_slot.log 2>&1; then \
	    echo "scan-split-s4-bad: FAIL: S4's chains passed the six-slot split"; exit 1; \
	fi; \
	grep -q 'error: chain 13 has [0-9]* flops clocked from hclk, not core_clk' $(S4_CHECKS_DIR)/chains_six_slot.log || \
	    { echo "scan-split-s4-bad: FAIL: the trace failed for another reason"; tail -n 3 $(S4_CHECKS_DIR)/chains_six_slot.log; exit 1; }; \
	grep 'error: chain 13' $(S4_CHECKS_DIR)/chains_six_slot.log; echo "scan-split-s4-bad: PASS: the six-slot split fails as it must"

# A chain list with one chain 10% over the mean must fail
chain-balance-s4-bad:
	@test -s $(S4_BUILD)/scan/chains.txt || { echo "chain-balance: FAIL: no chain list of S4, run scan-sim first"; exit 1; }
	@python3 tests/cases/chain_balance_long.py $(S4_BUILD)/scan/chains.txt $(S4_CHECKS_DIR)/chains_long.txt
	@if python3 scripts/check_chain_balance.py $(S4_CHECKS_DIR)/chains_long.txt --tolerance-pct $(S4_CHAIN_TOLERANCE_PCT) \
	        > $(S4_CHECKS_DIR)/chains_long.log 2>&1; then \
	    echo "chain-balance-s4-bad: FAIL: a chain 10% over the mean passed"; exit 1; \
	fi; \
	grep 'FAIL' $(S4_CHECKS_DIR)/chains_long.log; echo "chain-balance-s4-bad: PASS: the check fails as it must"

# Pictures of S4's floorplan and placement, whole and around the first-level macro, whose pin edge leaves
# little room, after placement and after the clock tree with its hold buffers
.PHONY: pictures-s4
pictures-s4: $(addprefix $(S4_PNR_DIR)/pictures/,stage_1_floorplan_all.png stage_3_place_all.png \
    first_level_3_place.png first_level_4_cts.png)
$(S4_PNR_DIR)/pictures/stage_%_all.png: $(S4_PNR_DIR)/%.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PREFIX=$$(realpath $(@D))/stage_$* \
	    openroad -exit -no_init flow/picture.tcl > $(@D)/stage_$*.log 2>&1 || { tail -n 5 $(@D)/stage_$*.log; exit 1; }
	@test -s $@ || { echo "pictures: FAIL: no $@"; exit 1; }
	@grep '^picture: ' $(@D)/stage_$*.log
$(S4_PNR_DIR)/pictures/first_level_%.png: $(S4_PNR_DIR)/%.def flow/eco_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$$(realpath $(@D))/$(@F) PICTURE_CELLS="u_level1.u_l1_sram.u_macro" \
	    openroad -gui -exit -no_init flow/eco_picture.tcl > $(@D)/first_level_$*.log 2>&1 || \
	    { tail -n 5 $(@D)/first_level_$*.log; exit 1; }
	@test -s $@ || { echo "pictures: FAIL: no $@"; exit 1; }
	@grep '^picture: ' $(@D)/first_level_$*.log

# Copies of S4's pictures for the run record, 640 pixels wide with 256 colours
S4_RUN_PICTURES := runs/layout_s4.png runs/s4_floorplan.png runs/s4_placement.png runs/s4_first_level.png
.PHONY: runs-pictures-s4
runs-pictures-s4: pictures-s4 $(S4_PNR_DIR)/final.gds
	convert $(S4_PNR_DIR)/pictures/final_all.png -resize 640x -colors 256 PNG8:runs/layout_s4.png
	convert $(S4_PNR_DIR)/pictures/stage_1_floorplan_all.png -resize 640x -colors 256 PNG8:runs/s4_floorplan.png
	convert $(S4_PNR_DIR)/pictures/stage_3_place_signals.png -resize 640x -colors 256 PNG8:runs/s4_placement.png
	convert $(S4_PNR_DIR)/pictures/first_level_4_cts.png -resize 320x -colors 256 PNG8:runs/s4_first_level.png
