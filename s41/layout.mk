# Derivative S4 1.1 layout: the E6 ECO of release 1.4 on S4 1.0's routed database, with S4's settings

S41_PNR_DIR := $(S41_BUILD)/pnr
S41_START := $(S4_PNR_DIR)/final.odb
S41_LAYER := $(S4_SETTINGS) flow/hazel_cls/settings_s41.tcl
# The ECO was judged at four threads, and a run repeats exactly only at the same count.
S41_THREADS := 4
S41_PNR_ENV := PNR_DIR=$(S41_PNR_DIR) FLOW_SDC=constraints/s4/flow.sdc FLOW_LAYER="$(S41_LAYER)" \
    THREADS=$(S41_THREADS) RULE_SLOTS=$(S4_SLOTS) ECO_START=$(S41_START)

.PHONY: layout-s4-1.1
layout-s4-1.1: $(S41_PNR_DIR)/final.gds

$(S41_STAMPS)/start.sha: $(S41_START) FORCE
	@scripts/stamp.sh $@ $(S41_START) $(S4_PNR_DIR)/final.spef
$(S41_STAMPS)/eco.sha: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco_1.4.tcl $(PNR_SCRIPTS)/eco_lib.tcl $(PNR_SCRIPTS)/spares.tcl \
	    $(wildcard r14/spare_group.txt) $(S41_LAYER)

# Run one stage of the S4 1.1 ECO with its log
# Usage: $(call s41_stage,SCRIPT,LOG)
define s41_stage
	@mkdir -p $(S41_PNR_DIR)/logs
	@echo "flow: $(1) -> $(S41_PNR_DIR)/logs/$(2).log"
	@$(S41_PNR_ENV) $(PNR_RUN) $(PNR_SCRIPTS)/$(1).tcl > $(S41_PNR_DIR)/logs/$(2).log 2>&1 || \
	    { tail -n 20 $(S41_PNR_DIR)/logs/$(2).log; echo "flow: $(1) failed"; exit 1; }
	@grep '^flow: \|^eco: \|^spares: ' $(S41_PNR_DIR)/logs/$(2).log | tail -n 18
endef

$(S41_PNR_DIR)/6_eco.odb $(S41_PNR_DIR)/6_eco.def &: $(S41_STAMPS)/start.sha $(S41_STAMPS)/eco.sha \
        $(STAMPS)/pnr_common.sha $(RELEASE)/done
	$(call s41_stage,eco_1.4,6_eco)

$(S41_PNR_DIR)/final.odb $(S41_PNR_DIR)/final.def $(S41_PNR_DIR)/final.v $(S41_PNR_DIR)/final.gds &: \
        $(S41_PNR_DIR)/6_eco.odb $(STAMPS)/pnr_finish.sha
	$(call s41_stage,finish,final)

# Sign-off of S4 1.1, then its own checks
# The frozen check compares S4 1.1 with S4 1.0's routed layout, so both are built in the same make call.
S41_OWN_CHECKS := PNR_DIR=$(S41_PNR_DIR) SCAN_DIR=$(S41_BUILD)/scan SCAN_SETTINGS="flow/hazel_cls/setup.tcl $(S4_SETTINGS)" \
    SCAN_SPARES='spare_*' XPROP_DIR=$(S41_BUILD)/xprop XPROP_NETLISTS="$(S41_SYNTH_NETLIST) $(S41_PNR_DIR)/final.v" \
    MODE_SDC_DIR=constraints/s4 TARGETS_DIR=$(S41_BUILD)/targets TARGETS_STAGES=final TARGETS_SLVT_LIMIT=17.2 \
    CLOCKS_DIR=$(S41_BUILD)/clocks CLOCKS_STAGES=final CLOCKS_HOLD_LIMIT=2400

.PHONY: signoff-s4-1.1 own-checks-s4-1.1 check-withdrawn-s4-1.1 chain-balance-s4-1.1 \
    chain-lengths-s4-1.1
# The error-order fault runs its test with no build step, so the memory and clock-gate models that it reads are
# made here first.
signoff-s4-1.1: layout-s4-1.1 layout-s4 s41-synth s4-tb s41-fault-patches s41-e6-fault-patches release \
        $(SIM_DIR)/icg_lvt.v
	status=0; \
	signoff run signoff/$(DESIGN)_s4_1.1.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-s4-1.1 || status=1; \
	exit $$status

own-checks-s4-1.1: layout-s4-1.1 s41-synth
	$(MAKE) --no-print-directory check-withdrawn-s4-1.1
	RULE_SLOTS=$(S4_SLOTS) $(MAKE) --no-print-directory $(S41_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks
	$(MAKE) --no-print-directory chain-balance-s4-1.1 chain-lengths-s4-1.1
	$(MAKE) --no-print-directory e6-test-s4-1.1 E6_S41_NETLIST=$(S41_PNR_DIR)/final.v

check-withdrawn-s4-1.1: release
	scripts/check_withdrawn.sh $(RELEASE) $(S41_SYNTH_NETLIST) $(S41_RTL_FILES) \
	    $(wildcard $(S41_PNR_DIR)/*.v $(S41_PNR_DIR)/*.def $(S41_PNR_DIR)/*.gds)

# Longest chain within 5% of the mean, on the chain list that scan-sim traced
chain-balance-s4-1.1:
	@test -s $(S41_BUILD)/scan/chains.txt || { echo "chain-balance: FAIL: no chain list of S4 1.1, run scan-sim first"; exit 1; }
	python3 scripts/check_chain_balance.py $(S41_BUILD)/scan/chains.txt --tolerance-pct $(S4_CHAIN_TOLERANCE_PCT)

# Each chain of S4 1.1 on the clock of the same chain of S4 1.0, and as long within a few flops
$(S41_BUILD)/scan/chains_s4.txt: $(S4_PNR_DIR)/final.v $(NETLIST_CELLS)/done scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(S4_PNR_DIR)/final.v --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' \
	    --settings flow/hazel_cls/setup.tcl $(S4_SETTINGS) --out $@

chain-lengths-s4-1.1: $(S41_BUILD)/scan/chains_s4.txt
	@test -s $(S41_BUILD)/scan/chains.txt || { echo "chain-lengths: FAIL: no chain list of S4 1.1, run scan-sim first"; exit 1; }
	python3 scripts/compare_chains.py $(S41_BUILD)/scan/chains.txt $< --tolerance $(CHAIN_TOLERANCE)

# Views of S4 1.1 from its own layout and S4's mode constraints, held to the pin order of 1.0's views
# Usage: make views-s4-1.1 VIEWS_RUN=NAME
VIEWS_S41 := VIEWS_PNR_DIR=$(S41_PNR_DIR) VIEWS_DIR=$(S41_BUILD)/views VIEWS_SDC_DIR=constraints/s4 \
    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_s4_1.1/report.json VIEWS_PIN_ORDER_REFERENCE=$(BUILD)/views/pin_order.txt \
    VIEWS_PIN_ORDER_KEEP=order

.PHONY: views-s4-1.1
views-s4-1.1: $(BUILD)/views/done
	$(MAKE) --no-print-directory views views-slack $(VIEWS_S41)
	$(MAKE) --no-print-directory views-liberty $(VIEWS_S41)

# Picture of S4 1.1's routed layout with the spare groups (white) and the fix's cells (red) marked, for the run
# record, 640 pixels wide with 256 colours
.PHONY: runs-pictures-s4-1.1
runs-pictures-s4-1.1: $(S41_PNR_DIR)/final.gds scripts/mark_layout.py
	python3 scripts/mark_layout.py $(S41_PNR_DIR)/pictures/final_all.png runs/layout_s4_1.1.png --def $(S41_PNR_DIR)/final.def \
	    --spares $(S41_PNR_DIR)/reports/spares.txt --cells $(S41_PNR_DIR)/reports/eco_cells.txt

# Standard-cell power of S4 1.1 against S4 1.0 by group, from the two sign-off runs' instance tables
S41_POWER_START ?= $(BUILD)/signoff/$(DESIGN)_s4/power/instances.tsv
S41_POWER_ECO ?= $(BUILD)/signoff/$(DESIGN)_s4_1.1/power/instances.tsv
.PHONY: compare-power-s4-1.1
compare-power-s4-1.1:
	python3 scripts/compare_power.py $(S41_POWER_START) $(S41_POWER_ECO) $(R14_POWER_GROUPS)
