# Release 1.5: release 1.3 laid out again with a setup reserve, fewer SLVT cells and spare cells. Function, RTL,
# bench, design file, synthesis and mode constraints are 1.3's; the layout is built under $(R15_BUILD).

R15_BUILD := $(BUILD)/r15
R15_STAMPS := $(R15_BUILD)/stamps

# Layout constraints and the procedure that they call
$(R15_STAMPS)/constraints.sha: FORCE
	@scripts/stamp.sh $@ constraints/r15/flow.sdc flow/hazel_cls/corner_arrival.tcl

# Layout, with the settings layers of 1.2, 1.3 and 1.5 over those of 1.0
# R15_PNR_DIR and R15_LAYER may name a trial folder and further layers; each folder keeps its own stamps. 1.5 is
# judged at four threads, and a run repeats exactly only at the same count.
R15_SETTINGS := $(R13_SETTINGS) flow/hazel_cls/settings_1.5.tcl
R15_PNR_DIR ?= $(R15_BUILD)/pnr
R15_LAYER ?= $(R15_SETTINGS)
R15_THREADS := 4
R15L_PNR_DIR := $(R15_PNR_DIR)
R15L_STAMPS := $(R15_PNR_DIR)/stamps
R15L_LAYER := $(R15_LAYER)
R15L_NETLIST := $(R13_SYNTH_NETLIST)
R15L_FLOORPLAN_INPUTS := $(STAMPS)/synth_rule_slots $(R15_STAMPS)/constraints.sha
R15L_CLOCK_SCRIPTS := flow/hazel_cls/key_padding.tcl flow/hazel_cls/macro_clock_reserve.tcl
R15L_ROUTE_SCRIPTS := flow/hazel_cls/spares.tcl r14/spare_group.txt flow/hazel_cls/key_padding.tcl
R15L_ECO_SCRIPTS := flow/hazel_cls/trim.tcl
R15L_PNR_ENV := NETLIST=$(R13_SYNTH_NETLIST) PNR_DIR=$(R15_PNR_DIR) FLOW_SDC=constraints/r15/flow.sdc \
    FLOW_LAYER="$(R15_LAYER)" THREADS=$(R15_THREADS)

.PHONY: floorplan-1.5 place-1.5 cts-1.5 route-1.5 layout-1.5
floorplan-1.5: $(R15_PNR_DIR)/1_floorplan.odb
place-1.5: $(R15_PNR_DIR)/3_place.odb
cts-1.5: $(R15_PNR_DIR)/4_cts.odb
route-1.5: $(R15_PNR_DIR)/5_route.odb
layout-1.5: $(R15_PNR_DIR)/final.gds
$(eval $(call full_layout,R15L))

# 1.5's layout constraints against 1.3's: only the statements of r15/sdc_changes.txt may differ
R15_CHECKS_DIR := $(R15_BUILD)/checks
R15_SDC_COMPARE := --settings flow/hazel_cls/setup.tcl $(R15_SETTINGS) --accept r15/sdc_changes.txt --differences 5

.PHONY: check-sdc-1.5 check-sdc-1.5-bad
check-sdc-1.5:
	python3 scripts/compare_sdc.py constraints/r13/flow.sdc constraints/r15/flow.sdc $(R15_SDC_COMPARE)

# The same comparison on a copy with the key budget's maximum cut to 600 ps, which must fail
check-sdc-1.5-bad:
	@mkdir -p $(R15_CHECKS_DIR)/sdc_bad
	@sed 's/\(at_corner_mean_arrival core_clk slow\] -max\) 650 \(\[get_ports {key_valid\)/\1 600 \2/' \
	    constraints/r15/flow.sdc > $(R15_CHECKS_DIR)/sdc_bad/flow.sdc
	@if cmp -s constraints/r15/flow.sdc $(R15_CHECKS_DIR)/sdc_bad/flow.sdc; then \
	    echo "check-sdc-1.5-bad: FAIL: the copy has the same key budget"; exit 1; fi
	@if python3 scripts/compare_sdc.py constraints/r13/flow.sdc $(R15_CHECKS_DIR)/sdc_bad/flow.sdc $(R15_SDC_COMPARE) \
	        > $(R15_CHECKS_DIR)/sdc_bad/check.log 2>&1; then \
	    echo "check-sdc-1.5-bad: FAIL: a changed key budget passed"; exit 1; \
	fi; \
	grep -q '^compare_sdc: FAIL: ' $(R15_CHECKS_DIR)/sdc_bad/check.log || { echo "check-sdc-1.5-bad: FAIL: no verdict"; exit 1; }; \
	grep -E -- '-max 600|^compare_sdc: (error|FAIL)' $(R15_CHECKS_DIR)/sdc_bad/check.log; \
	echo "check-sdc-1.5-bad: PASS: the changed key budget fails as it must"

# Sign-off of 1.5, then its own checks
# The frozen check compares 1.5's ports and pin order with release 1.0's layout, and the chains are held to those
# of 1.3, so both are built first in the same make call.
R15_OWN_CHECKS := PNR_DIR=$(R15_PNR_DIR) SCAN_DIR=$(R15_BUILD)/scan SCAN_SETTINGS="flow/hazel_cls/setup.tcl $(R15_SETTINGS)" \
    SCAN_SPARES='spare_*' XPROP_DIR=$(R15_BUILD)/xprop XPROP_NETLISTS="$(R13_SYNTH_NETLIST) $(R15_PNR_DIR)/final.v" \
    MODE_SDC_DIR=constraints/r13 TARGETS_DIR=$(R15_BUILD)/targets TARGETS_STAGES=final TARGETS_SLVT_LIMIT=20.0 \
    TARGETS_PORT_DISTANCE_LIMIT=15 CLOCKS_DIR=$(R15_BUILD)/clocks CLOCKS_STAGES=final CLOCKS_HOLD_LIMIT=2900 \
    CLOCKS_SLEW_LIMIT=90
R15_CHECK_ENV := NETLIST=$(R13_SYNTH_NETLIST) PNR_DIR=$(R15_PNR_DIR) FLOW_SDC=constraints/r15/flow.sdc \
    FLOW_LAYER="$(R15_SETTINGS)"
R15_SIGNOFF_TIMING := $(BUILD)/signoff/$(DESIGN)_1.5/timing
# Key-input hold at FF, the aim of the padding with room for the router, in ps
R15_KEY_HOLD_LIMIT := 20

.PHONY: signoff-1.5 own-checks-1.5 check-withdrawn-1.5 check-floorplan-1.5 chain-lengths-1.5 key-hold-1.5 \
    key-hold-1.5-bad
signoff-1.5: layout-1.5 layout layout-1.3 r13-synth r13-tb r13-fault-patches release
	status=0; \
	signoff run signoff/$(DESIGN)_1.5.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.5 || status=1; \
	exit $$status

own-checks-1.5: layout-1.5
	$(MAKE) --no-print-directory check-withdrawn-1.5 check-sdc-1.5 check-sdc-1.5-bad check-floorplan-1.5
	$(MAKE) --no-print-directory $(R15_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks
	$(MAKE) --no-print-directory chain-lengths-1.5 key-hold-1.5 key-hold-1.5-bad

check-withdrawn-1.5: release
	scripts/check_withdrawn.sh $(RELEASE) $(R13_SYNTH_NETLIST) $(R13_RTL_FILES) \
	    $(wildcard $(R15_PNR_DIR)/*.v $(R15_PNR_DIR)/*.def $(R15_PNR_DIR)/*.gds)

# Floorplan, macro count and scan chains of 1.5's placed design
check-floorplan-1.5: $(R15_PNR_DIR)/3_place.def
	$(R15_CHECK_ENV) CHECK_DEF=$(R15_PNR_DIR)/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl

# Each chain of 1.5 on the clock of the same chain of 1.3, and as long within a few flops
$(R15_BUILD)/scan/chains_1.3.txt: $(R13_PNR_DIR)/final.v $(NETLIST_CELLS)/done scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(R13_PNR_DIR)/final.v --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' \
	    --settings flow/hazel_cls/setup.tcl $(R13_SETTINGS) --out $@

chain-lengths-1.5: $(R15_BUILD)/scan/chains_1.3.txt
	@test -s $(R15_BUILD)/scan/chains.txt || { echo "chain-lengths: FAIL: no chain list of 1.5, run scan-sim first"; exit 1; }
	python3 scripts/compare_chains.py $(R15_BUILD)/scan/chains.txt $< --tolerance $(CHAIN_TOLERANCE)

# Least hold slack of the key inputs at FF in sign-off's timing, which the padding holds near its aim
key-hold-1.5:
	@test -s $(R15_SIGNOFF_TIMING)/func/FF/sta.tsv || { echo "key-hold-1.5: FAIL: no sign-off timing of 1.5"; exit 1; }
	python3 scripts/rank_slack.py $(R15_SIGNOFF_TIMING)/func/FF/sta.tsv --check hold --at-most "key inputs" $(R15_KEY_HOLD_LIMIT)

# The same check on a copy whose key-input hold slacks are 25 ps larger, as padded past the aim, which must fail
key-hold-1.5-bad:
	@test -s $(R15_SIGNOFF_TIMING)/func/FF/sta.tsv || { echo "key-hold-1.5-bad: FAIL: no sign-off timing of 1.5"; exit 1; }
	@mkdir -p $(R15_CHECKS_DIR)/key_hold_bad
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && $$3 == "hold" && $$7 ~ /^key_/ { $$5 = sprintf("%.6f", $$5 + 0.025) } { print }' \
	    $(R15_SIGNOFF_TIMING)/func/FF/sta.tsv > $(R15_CHECKS_DIR)/key_hold_bad/sta.tsv
	@if python3 scripts/rank_slack.py $(R15_CHECKS_DIR)/key_hold_bad/sta.tsv --check hold --at-most "key inputs" \
	        $(R15_KEY_HOLD_LIMIT) > $(R15_CHECKS_DIR)/key_hold_bad/check.log 2>&1; then \
	    echo "key-hold-1.5-bad: FAIL: key inputs padded 25 ps past the aim passed"; exit 1; \
	fi; \
	grep 'rank_slack: FAIL' $(R15_CHECKS_DIR)/key_hold_bad/check.log; \
	echo "key-hold-1.5-bad: PASS: key inputs padded past the aim fail as they must"
