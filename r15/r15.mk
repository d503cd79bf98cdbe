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

.PHONY: signoff-1.5 own-checks-1.5 own-checks-1.5-layout check-withdrawn-1.5 check-floorplan-1.5 chain-lengths-1.5 key-hold-1.5 \
    key-hold-1.5-bad
signoff-1.5: layout-1.5 layout layout-1.3 r13-synth r13-tb r13-fault-patches release
	status=0; \
	signoff run signoff/$(DESIGN)_1.5.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.5 || status=1; \
	exit $$status

own-checks-1.5: layout-1.5
	$(MAKE) --no-print-directory own-checks-1.5-layout
	$(MAKE) --no-print-directory key-hold-1.5 key-hold-1.5-bad

# The own checks that read the layout alone
own-checks-1.5-layout: layout-1.5
	$(MAKE) --no-print-directory check-withdrawn-1.5 check-sdc-1.5 check-sdc-1.5-bad check-floorplan-1.5
	$(MAKE) --no-print-directory $(R15_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks
	$(MAKE) --no-print-directory chain-lengths-1.5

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

# Views of 1.5 from its own layout and 1.3's mode constraints, held to the pin order of 1.0's views
# Usage: make views-1.5 VIEWS_RUN=NAME
VIEWS_R15 := VIEWS_PNR_DIR=$(R15_PNR_DIR) VIEWS_DIR=$(R15_BUILD)/views VIEWS_SDC_DIR=constraints/r13 \
    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_1.5/report.json VIEWS_PIN_ORDER_REFERENCE=$(BUILD)/views/pin_order.txt \
    VIEWS_PIN_ORDER_KEEP=order

.PHONY: views-1.5
views-1.5: $(BUILD)/views/done
	$(MAKE) --no-print-directory views views-slack $(VIEWS_R15)
	$(MAKE) --no-print-directory views-liberty $(VIEWS_R15)

# Metal-only trial with a spare flop on 1.5's routed layout, the change of S4 1.1's trial. The trial is not a release.
R15_TRIAL_DIR := $(R15_BUILD)/metal_trial
R15_TRIAL_ENV := NETLIST=$(R13_SYNTH_NETLIST) PNR_DIR=$(R15_TRIAL_DIR) FLOW_SDC=constraints/r15/flow.sdc \
    FLOW_LAYER="$(R15_SETTINGS)" THREADS=$(R15_THREADS) METAL_TRIAL_START=$(R15_TRIAL_DIR)/start.odb METAL_TRIAL_KIND=flop
R15_TRIAL_THREADS := 4

.PHONY: metal-trial-1.5 metal-trial-1.5-frozen metal-trial-1.5-timing metal-trial-1.5-timing-bad metal-trial-1.5-scan \
    metal-trial-1.5-checks
metal-trial-1.5: $(R15_TRIAL_DIR)/final.gds

$(R15_STAMPS)/metal_trial_start.sha: $(R15_PNR_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ $(R15_PNR_DIR)/final.odb $(R15_PNR_DIR)/final.def

$(R15_TRIAL_DIR)/final.odb $(R15_TRIAL_DIR)/final.def $(R15_TRIAL_DIR)/final.v $(R15_TRIAL_DIR)/final.gds &: \
        $(R15_STAMPS)/metal_trial_start.sha $(STAMPS)/pnr_common.sha $(STAMPS)/pnr_metal_trial.sha flow/merge_gds.py
	@mkdir -p $(R15_TRIAL_DIR)/logs
	cp $(R15_PNR_DIR)/final.odb $(R15_TRIAL_DIR)/start.odb
	cp $(R15_PNR_DIR)/final.def $(R15_TRIAL_DIR)/start.def
	@echo "trial: metal_trial -> $(R15_TRIAL_DIR)/logs/metal_trial.log"
	@$(R15_TRIAL_ENV) $(PNR_RUN) flow/hazel_cls/metal_trial.tcl > $(R15_TRIAL_DIR)/logs/metal_trial.log 2>&1 || \
	    { tail -n 20 $(R15_TRIAL_DIR)/logs/metal_trial.log; echo "trial: metal_trial failed"; exit 1; }
	@grep '^trial: \|^flow: \|^merge: wrote' $(R15_TRIAL_DIR)/logs/metal_trial.log

# The spare flop that the trial used, from its log
r15_trial_flop = $$(sed -n 's/^trial: \(spare_[0-9]*_flop[0-9]*\) is .*/\1/p' $(R15_TRIAL_DIR)/logs/metal_trial.log)

# Base layers, ports, pins, pin order and outline of the trial against its start
metal-trial-1.5-frozen: $(R15_TRIAL_DIR)/final.gds
	signoff run r15/metal_trial.toml --only frozen --out $(R15_TRIAL_DIR)/signoff_frozen -j $(R15_TRIAL_THREADS) \
	    -D layout=$(R15_TRIAL_DIR)

# Sign-off's timing of the trial in both modes and every corner, with paths to and from the spare flop
metal-trial-1.5-timing: $(R15_TRIAL_DIR)/final.gds
	signoff run signoff/$(DESIGN)_1.5.toml --only slack,electrical --out $(R15_TRIAL_DIR)/signoff_timing \
	    -j $(R15_TRIAL_THREADS) -D layout=$(R15_TRIAL_DIR)
	python3 scripts/timed_paths.py $(R15_TRIAL_DIR)/signoff_timing/timing "$(r15_trial_flop)"

# The same search for a spare flop that the trial left on its tie net, which times no path and must fail
metal-trial-1.5-timing-bad:
	@test -d $(R15_TRIAL_DIR)/signoff_timing/timing || { echo "$@: FAIL: no timing run of the trial"; exit 1; }
	@unused=$$(grep -o 'spare_[0-9]*_flop[0-9]*' $(R15_TRIAL_DIR)/final.def | sort -u | grep -vx "$(r15_trial_flop)" | head -n 1); \
	if python3 scripts/timed_paths.py $(R15_TRIAL_DIR)/signoff_timing/timing $$unused > $(R15_TRIAL_DIR)/timing_bad.log 2>&1; then \
	    echo "$@: FAIL: unused spare $$unused passed"; exit 1; \
	fi; \
	grep -q "times no path to $$unused" $(R15_TRIAL_DIR)/timing_bad.log || { echo "$@: FAIL: no verdict"; exit 1; }; \
	tail -n 1 $(R15_TRIAL_DIR)/timing_bad.log; echo "$@: PASS: unused spare $$unused times no path, as it must"

# The project's chain trace and shift simulation on the trial netlist, with the spare flop on its chain, and every
# chain within a few flops of 1.3's
metal-trial-1.5-scan: $(R15_TRIAL_DIR)/final.gds $(R15_BUILD)/scan/chains_1.3.txt
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(R15_TRIAL_DIR)/final.v SCAN_DIR=$(R15_TRIAL_DIR)/scan \
	    SCAN_SETTINGS="flow/hazel_cls/setup.tcl $(R15_SETTINGS)" SCAN_SPARES='spare_*' \
	    > $(R15_TRIAL_DIR)/scan.log 2>&1; status=$$?; cat $(R15_TRIAL_DIR)/scan.log; exit $$status
	@grep -q "spare flop $(r15_trial_flop) on chain" $(R15_TRIAL_DIR)/scan.log || \
	    { echo "$@: FAIL: the chain trace did not find $(r15_trial_flop) on a chain"; exit 1; }
	python3 scripts/compare_chains.py $(R15_TRIAL_DIR)/scan/chains.txt $(R15_BUILD)/scan/chains_1.3.txt \
	    --tolerance $(CHAIN_TOLERANCE)

metal-trial-1.5-checks: metal-trial-1.5-frozen metal-trial-1.5-timing metal-trial-1.5-timing-bad metal-trial-1.5-scan

# Key-input budget of 1.3's and 1.5's routed layouts, term by term, from the layout timer on sign-off's parasitics
# and constraints, beside sign-off's key-input slacks
R15_BUDGET_DIR := $(R15_BUILD)/key_budget
R15_BUDGET_RUNS := r13:$(R13_PNR_DIR):$(BUILD)/signoff/$(DESIGN)_1.3 r15:$(R15_PNR_DIR):$(BUILD)/signoff/$(DESIGN)_1.5
.PHONY: key-budget-1.5
key-budget-1.5:
	@mkdir -p $(R15_BUDGET_DIR)
	@for run in $(R15_BUDGET_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); \
	    for corner in slow:SS fast:FF; do \
	        name=$${corner%%:*}; tag=$${corner#*:}; \
	        test -s $$3/timing/func/$$tag/effective.sdc || { echo "key-budget-1.5: FAIL: no sign-off timing in $$3"; exit 1; }; \
	        echo "key-budget-1.5: $$1 at $$tag, log in $(R15_BUDGET_DIR)/$$1_$$tag.log"; \
	        RULE_SLOTS=$(RULE_SLOTS) NETLIST=$(R13_SYNTH_NETLIST) FLOW_SDC=constraints/r13/flow.sdc THREADS=1 \
	            FLOW_LAYER="$(R13_SETTINGS)" PNR_DIR=$$2 KEY_CORNER=$$name KEY_SPEF=$$3/parasitics/$$tag.spef \
	            KEY_SDC=$$3/timing/func/$$tag/effective.sdc KEY_OUT=$(R15_BUDGET_DIR)/$$1_$$tag.rpt \
	            $(PNR_RUN) scripts/key_budget.tcl > $(R15_BUDGET_DIR)/$$1_$$tag.log 2>&1 || \
	            { tail -n 5 $(R15_BUDGET_DIR)/$$1_$$tag.log; echo "key-budget-1.5: FAIL: $$1 at $$tag"; exit 1; }; \
	    done; \
	done
	@python3 scripts/key_budget.py \
	    $(foreach run,$(R15_BUDGET_RUNS),--run $(word 1,$(subst :, ,$(run))) $(R15_BUDGET_DIR)/$(word 1,$(subst :, ,$(run)))_SS.rpt \
	        $(R15_BUDGET_DIR)/$(word 1,$(subst :, ,$(run)))_FF.rpt $(word 3,$(subst :, ,$(run)))/timing/func/SS/sta.tsv \
	        $(word 3,$(subst :, ,$(run)))/timing/func/FF/sta.tsv) \
	    $(foreach run,$(R15_BUDGET_RUNS),--signoff $(word 1,$(subst :, ,$(run))) \
	        $(word 3,$(subst :, ,$(run)))/timing/func/SS/sta.tsv $(word 3,$(subst :, ,$(run)))/timing/func/FF/sta.tsv) \
	    > $(R15_BUDGET_DIR)/budget.txt; status=$$?; cat $(R15_BUDGET_DIR)/budget.txt; exit $$status

# Memory clocks of 1.3's and 1.5's routed layouts against their drivers, with the least sign-off slack into and out
# of each memory and the hold buffers at its inputs, from each release's attribution and sign-off
.PHONY: memory-clocks-1.5
memory-clocks-1.5:
	@for release in 1.3:$(R13_PNR_DIR) 1.5:$(R15_PNR_DIR); do \
	    name=$${release%%:*}; pnr=$${release#*:}; \
	    echo "memory-clocks-1.5: release $$name"; \
	    python3 scripts/memory_clocks.py $(BUILD)/attribution_$$name/macro_clocks.txt \
	        $(BUILD)/signoff/$(DESIGN)_$$name/timing/func/SS/sta.tsv $(BUILD)/attribution_$$name/cells.tsv $$pnr/final.v \
	        > $(R15_BUILD)/memory_clocks_$$name.txt 2>&1; status=$$?; cat $(R15_BUILD)/memory_clocks_$$name.txt; \
	    [ $$status -eq 0 ] || { echo "memory-clocks-1.5: FAIL: release $$name"; exit 1; }; \
	done

# Picture of 1.5's routed layout with the spare groups marked in white, for the run record, 640 pixels wide with 256
# colours
.PHONY: runs-pictures-1.5
runs-pictures-1.5: $(R15_PNR_DIR)/final.gds scripts/mark_layout.py
	python3 scripts/mark_layout.py $(R15_PNR_DIR)/pictures/final_all.png runs/layout_1.5.png --def $(R15_PNR_DIR)/final.def \
	    --spares $(R15_PNR_DIR)/reports/spares.txt
