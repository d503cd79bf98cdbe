# Derivative C 1.0: release 1.4's function, RTL, bench and design file in an outline of its own at 60% starting
# utilization, laid out fresh with release 1.5's flow at 1.0 ns. The layout is built under $(C_BUILD).

C_BUILD := $(BUILD)/c
C_STAMPS := $(C_BUILD)/stamps

# Layout constraints and the procedure that they call
$(C_STAMPS)/constraints.sha: FORCE
	@scripts/stamp.sh $@ constraints/c/flow.sdc flow/hazel_cls/corner_arrival.tcl

# Layout, with the settings layers of 1.2, 1.3, 1.5 and C over those of 1.0
# C_PNR_DIR and C_LAYER may name a trial folder and further layers; each folder keeps its own stamps. C is judged at
# four threads, and a run repeats exactly only at the same count.
C_SETTINGS := $(R13_SETTINGS) flow/hazel_cls/settings_1.5.tcl flow/hazel_cls/settings_c.tcl
C_PNR_DIR ?= $(C_BUILD)/pnr
C_LAYER ?= $(C_SETTINGS)
C_THREADS := 4
CL_PNR_DIR := $(C_PNR_DIR)
CL_STAMPS := $(C_PNR_DIR)/stamps
CL_LAYER := $(C_LAYER)
CL_NETLIST := $(R14_SYNTH_NETLIST)
CL_FLOORPLAN_INPUTS := $(STAMPS)/synth_rule_slots $(C_STAMPS)/constraints.sha
CL_CLOCK_SCRIPTS := flow/hazel_cls/key_padding.tcl flow/hazel_cls/macro_clock_reserve.tcl
CL_ROUTE_SCRIPTS := flow/hazel_cls/spares.tcl r14/spare_group.txt flow/hazel_cls/key_padding.tcl
CL_ECO_SCRIPTS := flow/hazel_cls/trim.tcl
CL_PNR_ENV := NETLIST=$(R14_SYNTH_NETLIST) PNR_DIR=$(C_PNR_DIR) FLOW_SDC=constraints/c/flow.sdc \
    FLOW_LAYER="$(C_LAYER)" THREADS=$(C_THREADS)

.PHONY: floorplan-c place-c cts-c route-c layout-c
floorplan-c: $(C_PNR_DIR)/1_floorplan.odb
place-c: $(C_PNR_DIR)/3_place.odb
cts-c: $(C_PNR_DIR)/4_cts.odb
route-c: $(C_PNR_DIR)/5_route.odb
layout-c: $(C_PNR_DIR)/final.gds
$(eval $(call full_layout,CL))

# C's design file against 1.4's locked one: equal except for C's layout constraints
C_CHECKS_DIR := $(C_BUILD)/checks
.PHONY: check-design-c check-design-c-bad
check-design-c:
	python3 scripts/compare_design.py r14/design.json c/design.json --sdc constraints/c/flow.sdc

# The same comparison on a copy with one bench run removed, which must fail
check-design-c-bad:
	@mkdir -p $(C_CHECKS_DIR)/design_bad
	@python3 -c "import json, sys; d = json.load(open('c/design.json')); d['bench']['plusargs'].pop(); \
	    json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(C_CHECKS_DIR)/design_bad/design.json
	@if python3 scripts/compare_design.py r14/design.json $(C_CHECKS_DIR)/design_bad/design.json \
	        --sdc constraints/c/flow.sdc > $(C_CHECKS_DIR)/design_bad/check.log 2>&1; then \
	    echo "check-design-c-bad: FAIL: a design file with a bench run removed passed"; exit 1; \
	fi; \
	grep 'compare_design: ' $(C_CHECKS_DIR)/design_bad/check.log; \
	grep -q '^compare_design: FAIL: ' $(C_CHECKS_DIR)/design_bad/check.log || { echo "check-design-c-bad: FAIL: no verdict"; exit 1; }; \
	echo "check-design-c-bad: PASS: a design file with a bench run removed fails as it must"

# C's layout constraints against 1.0's: only the statements of c/sdc_changes.txt may differ
C_SDC_COMPARE := --settings flow/hazel_cls/setup.tcl $(C_SETTINGS) --accept c/sdc_changes.txt --differences 5

.PHONY: check-sdc-c check-sdc-c-bad
check-sdc-c:
	python3 scripts/compare_sdc.py constraints/flow.sdc constraints/c/flow.sdc $(C_SDC_COMPARE)

# The same comparison on a copy with the result budget's maximum cut to 600 ps, which must fail
check-sdc-c-bad:
	@mkdir -p $(C_CHECKS_DIR)/sdc_bad
	@sed 's/\(at_corner_mean_arrival core_clk slow\] -max\) 650 \(\[get_ports {res_valid\)/\1 600 \2/' \
	    constraints/c/flow.sdc > $(C_CHECKS_DIR)/sdc_bad/flow.sdc
	@if cmp -s constraints/c/flow.sdc $(C_CHECKS_DIR)/sdc_bad/flow.sdc; then \
	    echo "check-sdc-c-bad: FAIL: the copy has the same result budget"; exit 1; fi
	@if python3 scripts/compare_sdc.py constraints/flow.sdc $(C_CHECKS_DIR)/sdc_bad/flow.sdc $(C_SDC_COMPARE) \
	        > $(C_CHECKS_DIR)/sdc_bad/check.log 2>&1; then \
	    echo "check-sdc-c-bad: FAIL: a changed result budget passed"; exit 1; \
	fi; \
	grep -q '^compare_sdc: FAIL: ' $(C_CHECKS_DIR)/sdc_bad/check.log || { echo "check-sdc-c-bad: FAIL: no verdict"; exit 1; }; \
	grep -E -- '-max 600|^compare_sdc: (error|FAIL)' $(C_CHECKS_DIR)/sdc_bad/check.log; \
	echo "check-sdc-c-bad: PASS: the changed result budget fails as it must"

# Floorplan, channels, macro count and scan chains of C's placed design, held to C's outline and channels
C_CHECK_ENV := RULE_SLOTS=$(RULE_SLOTS) NETLIST=$(R14_SYNTH_NETLIST) PNR_DIR=$(C_PNR_DIR) FLOW_SDC=constraints/c/flow.sdc \
    FLOW_LAYER="$(C_SETTINGS)"
.PHONY: check-floorplan-c check-floorplan-c-bad
check-floorplan-c: $(C_PNR_DIR)/3_place.def
	$(C_CHECK_ENV) CHECK_DEF=$(C_PNR_DIR)/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl

# A floorplan of C with 2.0 um halos on the channel side too, which leaves about 6 um placeable in each channel and
# must fail the channel check
C_HALO_BAD_DIR := $(C_CHECKS_DIR)/halo_bad
check-floorplan-c-bad: $(C_PNR_DIR)/1_floorplan.odb
	@mkdir -p $(C_HALO_BAD_DIR)/logs
	@$(C_CHECK_ENV) PNR_DIR=$(C_HALO_BAD_DIR) THREADS=$(C_THREADS) MACRO_HALO_CHANNEL=2.0 $(PNR_RUN) \
	    $(PNR_SCRIPTS)/floorplan.tcl > $(C_HALO_BAD_DIR)/logs/1_floorplan.log 2>&1 || \
	    { tail -n 5 $(C_HALO_BAD_DIR)/logs/1_floorplan.log; echo "check-floorplan-c-bad: FAIL: no floorplan"; exit 1; }
	@$(C_CHECK_ENV) PNR_DIR=$(C_HALO_BAD_DIR) CHECK_DEF=$(C_HALO_BAD_DIR)/1_floorplan.def $(PNR_RUN) \
	    scripts/check_floorplan.tcl > $(C_HALO_BAD_DIR)/check.log 2>&1; status=$$?; \
	grep '^check_floorplan: FAIL: lane' $(C_HALO_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^check_floorplan: FAIL: lane 0 channel .* placeable' $(C_HALO_BAD_DIR)/check.log; then \
	    echo "check-floorplan-c-bad: PASS: channels with 2.0 um halos fail as they must"; \
	else \
	    echo "check-floorplan-c-bad: FAIL: channels with 2.0 um halos were not caught"; exit 1; \
	fi

# Sign-off of C, then its own checks
# The frozen check compares C's ports and pin order with release 1.0's layout, and the chains are held to those of
# 1.5 (same RTL and split), so both are built first in the same make call.
C_OWN_CHECKS := PNR_DIR=$(C_PNR_DIR) SCAN_DIR=$(C_BUILD)/scan SCAN_SETTINGS="flow/hazel_cls/setup.tcl $(C_SETTINGS)" \
    SCAN_SPARES='spare_*' XPROP_DIR=$(C_BUILD)/xprop XPROP_NETLISTS="$(R14_SYNTH_NETLIST) $(C_PNR_DIR)/final.v" \
    MODE_SDC_DIR=constraints TARGETS_DIR=$(C_BUILD)/targets TARGETS_STAGES=final TARGETS_SLVT_LIMIT=10.0 \
    TARGETS_PORT_DISTANCE_LIMIT=15 CLOCKS_DIR=$(C_BUILD)/clocks CLOCKS_STAGES=final CLOCKS_HOLD_LIMIT=1600 \
    CLOCKS_SLEW_LIMIT=90
C_SIGNOFF_TIMING := $(BUILD)/signoff/$(DESIGN)_c/timing
# Key-input hold at FF, the aim of the padding with room for the router, and the least hold slack at FF, in ps
C_KEY_HOLD_LIMIT := 20
C_HOLD_FLOOR := 12

.PHONY: signoff-c own-checks-c own-checks-c-layout check-withdrawn-c chain-lengths-c key-hold-c key-hold-c-bad \
    hold-floor-c hold-floor-c-bad
signoff-c: layout-c layout layout-1.5 eco-tb r13-rtl r13-fault-patches r14-synth release
	status=0; \
	signoff run signoff/$(DESIGN)_c.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-c || status=1; \
	exit $$status

own-checks-c: layout-c
	$(MAKE) --no-print-directory own-checks-c-layout
	$(MAKE) --no-print-directory key-hold-c key-hold-c-bad hold-floor-c hold-floor-c-bad

# The own checks that read the layout alone
own-checks-c-layout: layout-c
	$(MAKE) --no-print-directory check-withdrawn-c check-design-c check-design-c-bad check-sdc-c check-sdc-c-bad \
	    check-floorplan-c check-floorplan-c-bad
	$(MAKE) --no-print-directory $(C_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks
	$(MAKE) --no-print-directory chain-lengths-c
	$(MAKE) --no-print-directory e6-test-1.4 E6_NETLIST=$(C_PNR_DIR)/final.v

check-withdrawn-c: release
	scripts/check_withdrawn.sh $(RELEASE) $(R14_SYNTH_NETLIST) $(R13_RTL_FILES) \
	    $(wildcard $(C_PNR_DIR)/*.v $(C_PNR_DIR)/*.def $(C_PNR_DIR)/*.gds)

# Each chain of C on the clock of the same chain of 1.5, and as long within a few flops
$(C_BUILD)/scan/chains_1.5.txt: $(R15_PNR_DIR)/final.v $(NETLIST_CELLS)/done scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(R15_PNR_DIR)/final.v --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' \
	    --settings flow/hazel_cls/setup.tcl $(R15_SETTINGS) --spares 'spare_*' --out $@

chain-lengths-c: $(C_BUILD)/scan/chains_1.5.txt
	@test -s $(C_BUILD)/scan/chains.txt || { echo "chain-lengths: FAIL: no chain list of C, run scan-sim first"; exit 1; }
	python3 scripts/compare_chains.py $(C_BUILD)/scan/chains.txt $< --tolerance $(CHAIN_TOLERANCE)

# Least hold slack of the key inputs at FF in sign-off's timing, which the padding holds near its aim
key-hold-c:
	@test -s $(C_SIGNOFF_TIMING)/func/FF/sta.tsv || { echo "key-hold-c: FAIL: no sign-off timing of C"; exit 1; }
	python3 scripts/rank_slack.py $(C_SIGNOFF_TIMING)/func/FF/sta.tsv --check hold --at-most "key inputs" $(C_KEY_HOLD_LIMIT)

# The same check on a copy whose key-input hold slacks are 25 ps larger, as padded past the aim, which must fail
key-hold-c-bad:
	@test -s $(C_SIGNOFF_TIMING)/func/FF/sta.tsv || { echo "key-hold-c-bad: FAIL: no sign-off timing of C"; exit 1; }
	@mkdir -p $(C_CHECKS_DIR)/key_hold_bad
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && $$3 == "hold" && $$7 ~ /^key_/ { $$5 = sprintf("%.6f", $$5 + 0.025) } { print }' \
	    $(C_SIGNOFF_TIMING)/func/FF/sta.tsv > $(C_CHECKS_DIR)/key_hold_bad/sta.tsv
	@if python3 scripts/rank_slack.py $(C_CHECKS_DIR)/key_hold_bad/sta.tsv --check hold --at-most "key inputs" \
	        $(C_KEY_HOLD_LIMIT) > $(C_CHECKS_DIR)/key_hold_bad/check.log 2>&1; then \
	    echo "key-hold-c-bad: FAIL: key inputs padded 25 ps past the aim passed"; exit 1; \
	fi; \
	grep 'rank_slack: FAIL' $(C_CHECKS_DIR)/key_hold_bad/check.log; \
	echo "key-hold-c-bad: PASS: key inputs padded past the aim fail as they must"

# Least hold slack at FF in both modes of sign-off's timing, at least C's own +12 ps, so that flat timing at the chip
# keeps the specification's +6 ps after its 4 to 6 ps
hold-floor-c:
	@for mode in func shift; do \
	    test -s $(C_SIGNOFF_TIMING)/$$mode/FF/sta.tsv || { echo "hold-floor-c: FAIL: no sign-off timing of C in $$mode"; exit 1; }; \
	done
	python3 scripts/rank_slack.py $(C_SIGNOFF_TIMING)/func/FF/sta.tsv --check hold --worst-at-least $(C_HOLD_FLOOR)
	python3 scripts/rank_slack.py $(C_SIGNOFF_TIMING)/shift/FF/sta.tsv --check hold --worst-at-least $(C_HOLD_FLOOR)

# The same check on a copy whose least hold slack at FF is set to 11 ps, which must fail
hold-floor-c-bad:
	@test -s $(C_SIGNOFF_TIMING)/func/FF/sta.tsv || { echo "hold-floor-c-bad: FAIL: no sign-off timing of C"; exit 1; }
	@mkdir -p $(C_CHECKS_DIR)/hold_floor_bad
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR == FNR { if ($$1 == "slack" && $$3 == "hold" && (least == "" || $$5 < least)) least = $$5; next } \
	    $$1 == "slack" && $$3 == "hold" && $$5 == least && !done { $$5 = "0.011000"; done = 1 } { print }' \
	    $(C_SIGNOFF_TIMING)/func/FF/sta.tsv $(C_SIGNOFF_TIMING)/func/FF/sta.tsv > $(C_CHECKS_DIR)/hold_floor_bad/sta.tsv
	@if python3 scripts/rank_slack.py $(C_CHECKS_DIR)/hold_floor_bad/sta.tsv --check hold --worst-at-least $(C_HOLD_FLOOR) \
	        > $(C_CHECKS_DIR)/hold_floor_bad/check.log 2>&1; then \
	    echo "hold-floor-c-bad: FAIL: a hold slack of 11 ps at FF passed"; exit 1; \
	fi; \
	grep 'rank_slack: FAIL' $(C_CHECKS_DIR)/hold_floor_bad/check.log; \
	echo "hold-floor-c-bad: PASS: a hold slack of 11 ps at FF fails as it must"
# Metal-only trial with a spare flop on C's routed layout, the change of S4 1.1's trial. The trial is not a release.
C_TRIAL_DIR := $(C_BUILD)/metal_trial
C_TRIAL_ENV := NETLIST=$(R14_SYNTH_NETLIST) PNR_DIR=$(C_TRIAL_DIR) FLOW_SDC=constraints/c/flow.sdc \
    FLOW_LAYER="$(C_SETTINGS)" THREADS=$(C_THREADS) METAL_TRIAL_START=$(C_TRIAL_DIR)/start.odb METAL_TRIAL_KIND=flop
C_TRIAL_THREADS := 4

.PHONY: metal-trial-c metal-trial-c-frozen metal-trial-c-timing metal-trial-c-timing-bad metal-trial-c-scan \
    metal-trial-c-checks
metal-trial-c: $(C_TRIAL_DIR)/final.gds

$(C_STAMPS)/metal_trial_start.sha: $(C_PNR_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ $(C_PNR_DIR)/final.odb $(C_PNR_DIR)/final.def

$(C_TRIAL_DIR)/final.odb $(C_TRIAL_DIR)/final.def $(C_TRIAL_DIR)/final.v $(C_TRIAL_DIR)/final.gds &: \
        $(C_STAMPS)/metal_trial_start.sha $(STAMPS)/pnr_common.sha $(STAMPS)/pnr_metal_trial.sha flow/merge_gds.py
	@mkdir -p $(C_TRIAL_DIR)/logs
	cp $(C_PNR_DIR)/final.odb $(C_TRIAL_DIR)/start.odb
	cp $(C_PNR_DIR)/final.def $(C_TRIAL_DIR)/start.def
	@echo "trial: metal_trial -> $(C_TRIAL_DIR)/logs/metal_trial.log"
	@$(C_TRIAL_ENV) $(PNR_RUN) flow/hazel_cls/metal_trial.tcl > $(C_TRIAL_DIR)/logs/metal_trial.log 2>&1 || \
	    { tail -n 20 $(C_TRIAL_DIR)/logs/metal_trial.log; echo "trial: metal_trial failed"; exit 1; }
	@grep '^trial: \|^flow: \|^merge: wrote' $(C_TRIAL_DIR)/logs/metal_trial.log

# The spare flop that the trial used, from its log
c_trial_flop = $$(sed -n 's/^trial: \(spare_[0-9]*_flop[0-9]*\) is .*/\1/p' $(C_TRIAL_DIR)/logs/metal_trial.log)

# Base layers, ports, pins, pin order and outline of the trial against its start
metal-trial-c-frozen: $(C_TRIAL_DIR)/final.gds
	signoff run c/metal_trial.toml --only frozen --out $(C_TRIAL_DIR)/signoff_frozen -j $(C_TRIAL_THREADS) \
	    -D layout=$(C_TRIAL_DIR)

# Sign-off's timing of the trial in both modes and every corner, with paths to and from the spare flop
metal-trial-c-timing: $(C_TRIAL_DIR)/final.gds
	signoff run signoff/$(DESIGN)_c.toml --only slack,electrical --out $(C_TRIAL_DIR)/signoff_timing \
	    -j $(C_TRIAL_THREADS) -D layout=$(C_TRIAL_DIR)
	python3 scripts/timed_paths.py $(C_TRIAL_DIR)/signoff_timing/timing "$(c_trial_flop)"

# The same search for a spare flop that the trial left on its tie net, which times no path and must fail
metal-trial-c-timing-bad:
	@test -d $(C_TRIAL_DIR)/signoff_timing/timing || { echo "$@: FAIL: no timing run of the trial"; exit 1; }
	@unused=$$(grep -o 'spare_[0-9]*_flop[0-9]*' $(C_TRIAL_DIR)/final.def | sort -u | grep -vx "$(c_trial_flop)" | head -n 1); \
	if python3 scripts/timed_paths.py $(C_TRIAL_DIR)/signoff_timing/timing $$unused > $(C_TRIAL_DIR)/timing_bad.log 2>&1; then \
	    echo "$@: FAIL: unused spare $$unused passed"; exit 1; \
	fi; \
	grep -q "times no path to $$unused" $(C_TRIAL_DIR)/timing_bad.log || { echo "$@: FAIL: no verdict"; exit 1; }; \
	tail -n 1 $(C_TRIAL_DIR)/timing_bad.log; echo "$@: PASS: unused spare $$unused times no path, as it must"

# The project's chain trace and shift simulation on the trial netlist, with the spare flop on its chain, and every
# chain within a few flops of 1.5's
metal-trial-c-scan: $(C_TRIAL_DIR)/final.gds $(C_BUILD)/scan/chains_1.5.txt
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(C_TRIAL_DIR)/final.v SCAN_DIR=$(C_TRIAL_DIR)/scan \
	    SCAN_SETTINGS="flow/hazel_cls/setup.tcl $(C_SETTINGS)" SCAN_SPARES='spare_*' \
	    > $(C_TRIAL_DIR)/scan.log 2>&1; status=$$?; cat $(C_TRIAL_DIR)/scan.log; exit $$status
	@grep -q "spare flop $(c_trial_flop) on chain" $(C_TRIAL_DIR)/scan.log || \
	    { echo "$@: FAIL: the chain trace did not find $(c_trial_flop) on a chain"; exit 1; }
	python3 scripts/compare_chains.py $(C_TRIAL_DIR)/scan/chains.txt $(C_BUILD)/scan/chains_1.5.txt \
	    --tolerance $(CHAIN_TOLERANCE)

metal-trial-c-checks: metal-trial-c-frozen metal-trial-c-timing metal-trial-c-timing-bad metal-trial-c-scan

# Views of C from its own layout and 1.0's mode constraints, held to the pin order of 1.0's views; C's pin places are
# its own
# Usage: make views-c VIEWS_RUN=NAME
VIEWS_C := VIEWS_PNR_DIR=$(C_PNR_DIR) VIEWS_DIR=$(C_BUILD)/views VIEWS_SDC_DIR=constraints \
    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_c/report.json VIEWS_PIN_ORDER_REFERENCE=$(BUILD)/views/pin_order.txt \
    VIEWS_PIN_ORDER_KEEP=order

.PHONY: views-c
views-c: $(BUILD)/views/done
	$(MAKE) --no-print-directory views views-slack $(VIEWS_C)
	$(MAKE) --no-print-directory views-liberty $(VIEWS_C)

# Placed density of each lane channel of C and of release 1.2, and the global route's congestion by region of C and
# of releases 1.2 and 1.5, for the run record
C_CHANNELS_DIR := $(C_BUILD)/channels
.PHONY: channels-c
# It reads the layouts as built and builds none of them.
channels-c:
	@mkdir -p $(C_CHANNELS_DIR)
	@for file in $(C_PNR_DIR)/3_place.odb $(R12_PNR_DIR)/3_place.odb $(foreach pnr,$(C_PNR_DIR) $(R12_PNR_DIR) $(R15_PNR_DIR),\
	        $(pnr)/5_global_route.def $(pnr)/reports/5_global_route.congestion.rpt); do \
	    test -s $$file || { echo "channels-c: FAIL: no $$file"; exit 1; }; \
	done
	@for run in c:$(C_PNR_DIR) 1.2:$(R12_PNR_DIR); do \
	    name=$${run%%:*}; pnr=$${run#*:}; \
	    CHANNEL_DB=$$pnr/3_place.odb CHANNEL_OUT=$(C_CHANNELS_DIR)/density_$$name.txt $(PNR_RUN) scripts/channel_density.tcl \
	        > $(C_CHANNELS_DIR)/density_$$name.log 2>&1 || { tail -n 5 $(C_CHANNELS_DIR)/density_$$name.log; exit 1; }; \
	    cat $(C_CHANNELS_DIR)/density_$$name.txt; \
	done
	@for run in c:$(C_PNR_DIR) 1.2:$(R12_PNR_DIR) 1.5:$(R15_PNR_DIR); do \
	    name=$${run%%:*}; pnr=$${run#*:}; \
	    python3 scripts/congestion_map.py $$pnr/reports/5_global_route.congestion.rpt $$pnr/5_global_route.def \
	        $(RELEASE)/lef/*.lef > $(C_CHANNELS_DIR)/congestion_$$name.txt || { cat $(C_CHANNELS_DIR)/congestion_$$name.txt; exit 1; }; \
	    cat $(C_CHANNELS_DIR)/congestion_$$name.txt; \
	done

# Picture of C's routed layout with the spare groups marked in white, and of its placed floorplan, for the run record,
# 640 pixels wide with 256 colours
.PHONY: runs-pictures-c
runs-pictures-c: $(C_PNR_DIR)/final.gds scripts/mark_layout.py
	python3 scripts/mark_layout.py $(C_PNR_DIR)/pictures/final_all.png runs/layout_c.png --def $(C_PNR_DIR)/final.def \
	    --spares $(C_PNR_DIR)/reports/spares.txt
	@mkdir -p $(C_PNR_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(C_PNR_DIR)/3_place.def PICTURE_PREFIX=$(abspath $(C_PNR_DIR))/pictures/place \
	    openroad -exit -no_init flow/picture.tcl > $(C_PNR_DIR)/pictures/place.log 2>&1 || { tail -n 5 $(C_PNR_DIR)/pictures/place.log; exit 1; }
	@if grep -q 'Failed to write image' $(C_PNR_DIR)/pictures/place.log; then echo "runs-pictures-c: FAIL: no placement picture"; exit 1; fi
	convert $(C_PNR_DIR)/pictures/place_signals.png -resize 640x -colors 256 PNG8:runs/floorplan_c.png

# Memory clocks of 1.4's and C's routed layouts against their drivers, with the least sign-off slack into and out of
# each memory and the hold buffers at its inputs, from each layout's attribution and sign-off
.PHONY: memory-clocks-c
memory-clocks-c:
	@for release in 1.4:$(R14_PNR_DIR) c:$(C_PNR_DIR); do \
	    name=$${release%%:*}; pnr=$${release#*:}; \
	    echo "memory-clocks-c: $$name"; \
	    python3 scripts/memory_clocks.py $(BUILD)/attribution_$$name/macro_clocks.txt \
	        $(BUILD)/signoff/$(DESIGN)_$$name/timing/func/SS/sta.tsv $(BUILD)/attribution_$$name/cells.tsv $$pnr/final.v \
	        > $(C_BUILD)/memory_clocks_$$name.txt 2>&1; status=$$?; cat $(C_BUILD)/memory_clocks_$$name.txt; \
	    [ $$status -eq 0 ] || { echo "memory-clocks-c: FAIL: $$name"; exit 1; }; \
	done
