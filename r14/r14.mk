# Release 1.4: functional ECO on release 1.2's routed layout, with spare cells, into a build folder of its own

-include r14/bench.mk

R14_BUILD := $(BUILD)/r14
R14_PNR_DIR := $(R14_BUILD)/pnr
R14_STAMPS := $(R14_BUILD)/stamps
R14_START := $(R12_PNR_DIR)/final.odb
# The ECO was judged at four threads, and a run repeats exactly only at the same count.
R14_THREADS := 4
R14_PNR_ENV := PNR_DIR=$(R14_PNR_DIR) FLOW_SDC=$(PNR_SDC) FLOW_LAYER="$(R12_LAYER)" THREADS=$(R14_THREADS) \
    ECO_START=$(R14_START)

.PHONY: layout-1.4
layout-1.4: $(R14_PNR_DIR)/final.gds

$(R14_STAMPS)/start.sha: $(R14_START) FORCE
	@scripts/stamp.sh $@ $(R14_START) $(R12_PNR_DIR)/final.spef
$(R14_STAMPS)/eco.sha: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco_1.4.tcl $(PNR_SCRIPTS)/eco_lib.tcl $(PNR_SCRIPTS)/spares.tcl \
	    $(wildcard r14/spare_group.txt) $(R12_LAYER)

# Run one stage of the 1.4 ECO with its log
# Usage: $(call r14_stage,SCRIPT,LOG)
define r14_stage
	@mkdir -p $(R14_PNR_DIR)/logs
	@echo "flow: $(1) -> $(R14_PNR_DIR)/logs/$(2).log"
	@$(R14_PNR_ENV) $(PNR_RUN) $(PNR_SCRIPTS)/$(1).tcl > $(R14_PNR_DIR)/logs/$(2).log 2>&1 || \
	    { tail -n 20 $(R14_PNR_DIR)/logs/$(2).log; echo "flow: $(1) failed"; exit 1; }
	@grep '^flow: \|^eco: \|^spares: ' $(R14_PNR_DIR)/logs/$(2).log | tail -n 16
endef

$(R14_PNR_DIR)/6_eco.odb $(R14_PNR_DIR)/6_eco.def &: $(R14_STAMPS)/start.sha $(R14_STAMPS)/eco.sha \
        $(STAMPS)/pnr_common.sha $(RELEASE)/done
	$(call r14_stage,eco_1.4,6_eco)

$(R14_PNR_DIR)/final.odb $(R14_PNR_DIR)/final.def $(R14_PNR_DIR)/final.v $(R14_PNR_DIR)/final.gds &: \
        $(R14_PNR_DIR)/6_eco.odb $(STAMPS)/pnr_finish.sha
	$(call r14_stage,finish,final)

# Sign-off of 1.4, then its own checks
# The frozen check compares 1.4 with 1.2's routed layout, so both are built in the same make call.
R14_OWN_CHECKS := PNR_DIR=$(R14_PNR_DIR) SCAN_DIR=$(R14_BUILD)/scan SCAN_SPARES='spare_*' XPROP_DIR=$(R14_BUILD)/xprop \
    XPROP_NETLISTS="$(R14_SYNTH_NETLIST) $(R14_PNR_DIR)/final.v" TARGETS_DIR=$(R14_BUILD)/targets TARGETS_STAGES=final \
    CLOCKS_DIR=$(R14_BUILD)/clocks CLOCKS_STAGES=final TARGETS_SLVT_LIMIT=17.2 CLOCKS_HOLD_LIMIT=2900

.PHONY: signoff-1.4 own-checks-1.4 check-withdrawn-1.4 chain-lengths-1.4 scan-spares-bad
signoff-1.4: layout-1.4 layout-1.2 eco-tb r13-rtl r13-fault-patches r14-synth
	status=0; \
	signoff run signoff/$(DESIGN)_1.4.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.4 || status=1; \
	exit $$status

own-checks-1.4: layout-1.4 r14-synth
	$(MAKE) --no-print-directory check-withdrawn-1.4
	$(MAKE) --no-print-directory $(R14_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks
	$(MAKE) --no-print-directory chain-lengths-1.4 scan-spares-bad
	$(MAKE) --no-print-directory e6-test-1.4 E6_NETLIST=$(R14_PNR_DIR)/final.v

check-withdrawn-1.4: release
	scripts/check_withdrawn.sh $(RELEASE) $(R14_SYNTH_NETLIST) $(R13_RTL_FILES) \
	    $(wildcard $(R14_PNR_DIR)/*.v $(R14_PNR_DIR)/*.def $(R14_PNR_DIR)/*.gds)

# The chain trace on 1.4's netlist with one spare flop's clock pin on the error registers' leaf, which must fail
scan-spares-bad: $(NETLIST_CELLS)/done
	@mkdir -p $(R14_BUILD)/scan/bad_spare
	@test -s $(R14_PNR_DIR)/final.v || { echo "scan-spares-bad: FAIL: no netlist $(R14_PNR_DIR)/final.v"; exit 1; }
	@sed '/ spare_00_flop0 (/s/\.CLK(spare_00_low)/.CLK(clknet_leaf_40_core_clk)/' $(R14_PNR_DIR)/final.v > $(R14_BUILD)/scan/bad_spare/final.v
	@if python3 scripts/scan_chains.py $(R14_BUILD)/scan/bad_spare/final.v --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' \
	        --spares 'spare_*' --out $(R14_BUILD)/scan/bad_spare/chains.txt > $(R14_BUILD)/scan/bad_spare/check.log 2>&1; then \
	    echo "scan-spares-bad: FAIL: a clocked spare flop passed"; exit 1; \
	fi; \
	grep -q 'spare flop spare_00_flop0 has its CLK pin on no tie cell' $(R14_BUILD)/scan/bad_spare/check.log || \
	    { echo "scan-spares-bad: FAIL: the trace failed for another reason"; tail -n 3 $(R14_BUILD)/scan/bad_spare/check.log; exit 1; }; \
	grep 'error: spare' $(R14_BUILD)/scan/bad_spare/check.log; echo "scan-spares-bad: PASS: a clocked spare flop fails as it must"

# Each chain of 1.4 on the clock of the same chain of 1.2, and as long within a few flops
$(R14_BUILD)/scan/chains_1.2.txt: $(R12_PNR_DIR)/final.v $(NETLIST_CELLS)/done scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(R12_PNR_DIR)/final.v --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' --out $@

chain-lengths-1.4: $(R14_BUILD)/scan/chains_1.2.txt
	@test -s $(R14_BUILD)/scan/chains.txt || { echo "chain-lengths: FAIL: no chain list of 1.4, run scan-sim first"; exit 1; }
	python3 scripts/compare_chains.py $(R14_BUILD)/scan/chains.txt $< --tolerance $(CHAIN_TOLERANCE)

# Picture of 1.4's routed layout with the spare groups (white) and the fix's cells (red) marked, for the run record,
# 640 pixels wide with 256 colours
.PHONY: runs-pictures-1.4
runs-pictures-1.4: $(R14_PNR_DIR)/final.gds scripts/mark_layout.py
	python3 scripts/mark_layout.py $(R14_PNR_DIR)/pictures/final_all.png runs/layout_1.4.png --def $(R14_PNR_DIR)/final.def \
	    --spares $(R14_PNR_DIR)/reports/spares.txt --cells $(R14_PNR_DIR)/reports/eco_cells.txt

# Standard-cell power of 1.4 against 1.2 by group, from the two sign-off runs' instance tables
R14_POWER_START ?= $(BUILD)/signoff/$(DESIGN)_1.2/power/instances.tsv
R14_POWER_ECO ?= $(BUILD)/signoff/$(DESIGN)_1.4/power/instances.tsv
R14_POWER_GROUPS := --group "fix flops=u_commit.l1_corr_d*,u_commit.l1_unc_d*,u_commit.l1_addr_d*" \
    --group "fix gates=eco14_*" --group "spare cells=spare_*"
.PHONY: compare-power-1.4 compare-power-bad
compare-power-1.4:
	python3 scripts/compare_power.py $(R14_POWER_START) $(R14_POWER_ECO) $(R14_POWER_GROUPS)

# The same comparison with a row of the ECO's table cut short, which must fail
compare-power-bad:
	@mkdir -p $(R14_BUILD)/power_bad
	@head -n 1000 $(R14_POWER_ECO) > $(R14_BUILD)/power_bad/instances.tsv
	@tail -n 1 $(R14_POWER_ECO) | cut -f 1-4 >> $(R14_BUILD)/power_bad/instances.tsv
	@if python3 scripts/compare_power.py $(R14_POWER_START) $(R14_BUILD)/power_bad/instances.tsv $(R14_POWER_GROUPS) \
	        > $(R14_BUILD)/power_bad/check.log 2>&1; then \
	    echo "compare-power-bad: FAIL: a cut table passed"; exit 1; \
	fi; \
	grep 'compare_power: FAIL' $(R14_BUILD)/power_bad/check.log; echo "compare-power-bad: PASS: the cut table fails as it must"
