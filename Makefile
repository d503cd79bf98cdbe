# Hazel-CLS block build

DESIGN := hazel_cls
RULE_SLOTS ?= 6
BUILD := build
STAMPS := $(BUILD)/stamps
PLATFORM := $(FLOW_HOME)/platforms/asap7
RELEASE := $(BUILD)/release
THREADS ?= 8

RTL_FILES := $(sort $(wildcard rtl/*.sv))
MODEL_FILES := model/cls_model_pkg.sv
BENCH_FILES := tb/hazel_cls_tb.sv
MACRO_MODELS := $(RELEASE)/verilog/fakeram_256x64.v $(RELEASE)/verilog/fakeram_256x128.v
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

export DESIGN RULE_SLOTS BUILD PLATFORM RELEASE THREADS

.PHONY: all release check-withdrawn bench ci signoff clean FORCE
all: place

# Content stamps
$(STAMPS)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES)
$(STAMPS)/release.sha: FORCE
	@scripts/stamp.sh $@ scripts/release_memories.tcl
$(STAMPS)/constraints.sha: FORCE
	@scripts/stamp.sh $@ $(CONSTRAINTS)

# Memory release
release: $(RELEASE)/done
$(RELEASE)/done: $(STAMPS)/release.sha
	tclsh scripts/release_memories.tcl $(PLATFORM) $(RELEASE)
	touch $@

# Withdrawn shape in the release, every netlist and the layout files
check-withdrawn: release
	@test -n "$(wildcard $(BUILD)/synth/*.v)" || { echo "withdrawn: FAIL, no synthesized netlist in $(BUILD)/synth"; exit 1; }
	scripts/check_withdrawn.sh $(RELEASE) $(wildcard $(BUILD)/synth/*.v $(BUILD)/pnr/*.v $(BUILD)/pnr/*.def $(BUILD)/pnr/*.gds)

# Release 1.1: the RTL patch applied to a copy of the RTL
# ECO_FAULT names a further patch, planted after the release patch by a fault of the 1.1 sign-off.
ECO_BUILD := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_RTL_FILES := $(sort $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES)) $(ECO_RTL_DIR)/cls_sync_early.sv)
ECO_FAULT ?=

.PHONY: eco-rtl
$(STAMPS)/eco_rtl.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) eco/rtl.patch $(ECO_FAULT)

eco-rtl: $(ECO_RTL_DIR)/done
$(ECO_RTL_DIR)/done: $(STAMPS)/eco_rtl.sha
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL_DIR)
	patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch --batch < eco/rtl.patch
	$(if $(ECO_FAULT),patch -d $(ECO_BUILD) -p3 --no-backup-if-mismatch --batch < $(ECO_FAULT))
	touch $@

# Derivative S4: the 1.1 RTL with the top's RULE_SLOTS default set to 4, built into a folder of its own.
# RULE_SLOTS above stays that of releases 1.0 to 1.2 in the same make call.
S4_SLOTS := 4
S4_BUILD := $(BUILD)/s4
S4_STAMPS := $(S4_BUILD)/stamps
S4_RTL_DIR := $(S4_BUILD)/rtl
S4_RTL_FILES := $(patsubst $(ECO_RTL_DIR)/%,$(S4_RTL_DIR)/%,$(ECO_RTL_FILES))
S4_CONSTRAINTS := $(sort $(wildcard constraints/s4/*.sdc))

.PHONY: s4-rtl
$(S4_STAMPS)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) eco/rtl.patch s4/rtl.patch
$(S4_STAMPS)/constraints.sha: FORCE
	@scripts/stamp.sh $@ $(S4_CONSTRAINTS)

s4-rtl: $(S4_RTL_DIR)/done
$(S4_RTL_DIR)/done: $(S4_STAMPS)/rtl.sha
	rm -rf $(S4_RTL_DIR)
	mkdir -p $(S4_BUILD)
	cp -r rtl $(S4_RTL_DIR)
	patch -d $(S4_BUILD) -p1 --no-backup-if-mismatch --batch < eco/rtl.patch
	patch -d $(S4_BUILD) -p1 --no-backup-if-mismatch --batch < s4/rtl.patch
	touch $@

# Release 1.3: the 1.1 RTL at 1.1 GHz, built into a folder of its own from 1.0's RTL, the release patch and
# its own patch where there is one. RULE_SLOTS stays 6.
R13_BUILD := $(BUILD)/r13
R13_STAMPS := $(R13_BUILD)/stamps
R13_RTL_DIR := $(R13_BUILD)/rtl
R13_RTL_FILES := $(patsubst $(ECO_RTL_DIR)/%,$(R13_RTL_DIR)/%,$(ECO_RTL_FILES))
R13_RTL_PATCH := $(wildcard r13/rtl.patch)
R13_CONSTRAINTS := $(sort $(wildcard constraints/r13/*.sdc))

.PHONY: r13-rtl
$(R13_STAMPS)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) eco/rtl.patch $(R13_RTL_PATCH)
$(R13_STAMPS)/constraints.sha: FORCE
	@scripts/stamp.sh $@ $(R13_CONSTRAINTS)

r13-rtl: $(R13_RTL_DIR)/done
$(R13_RTL_DIR)/done: $(R13_STAMPS)/rtl.sha
	rm -rf $(R13_RTL_DIR)
	mkdir -p $(R13_BUILD)
	cp -r rtl $(R13_RTL_DIR)
	patch -d $(R13_BUILD) -p1 --no-backup-if-mismatch --batch < eco/rtl.patch
	$(if $(R13_RTL_PATCH),patch -d $(R13_BUILD) -p1 --no-backup-if-mismatch --batch < $(R13_RTL_PATCH))
	touch $@

# Derivative S4 1.1: release 1.3's function at four rule slots, built into a folder of its own
S41_BUILD := $(BUILD)/s41
S41_STAMPS := $(S41_BUILD)/stamps
S41_RTL_DIR := $(S41_BUILD)/rtl
S41_RTL_FILES := $(patsubst $(ECO_RTL_DIR)/%,$(S41_RTL_DIR)/%,$(ECO_RTL_FILES))

.PHONY: s41-rtl

# The RTL of 1.0 with the patches of 1.1, 1.3 and S4, in that order
$(S41_STAMPS)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) eco/rtl.patch r13/rtl.patch s4/rtl.patch

s41-rtl: $(S41_RTL_DIR)/done
$(S41_RTL_DIR)/done: $(S41_STAMPS)/rtl.sha
	rm -rf $(S41_RTL_DIR)
	mkdir -p $(S41_BUILD)
	cp -r rtl $(S41_RTL_DIR)
	patch -d $(S41_BUILD) -p1 --no-backup-if-mismatch --batch < eco/rtl.patch
	patch -d $(S41_BUILD) -p1 --no-backup-if-mismatch --batch < r13/rtl.patch
	patch -d $(S41_BUILD) -p1 --no-backup-if-mismatch --batch < s4/rtl.patch
	touch $@

include tools/tools.mk
-include tools/sim.mk
-include tools/equiv_r13.mk
-include eco/eco.mk
-include flow/flow.mk
-include flow/attribution.mk

clean:
	rm -rf $(BUILD)/*

# Integration checks, as run on every landing
ci:
	scripts/ci.sh
-include flow/report.mk
-include tools/signoff_sim.mk
-include tools/e6.mk

# Whole sign-off from the committed files, then the project's own checks
.PHONY: signoff own-checks
signoff: layout
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: layout
	$(MAKE) --no-print-directory check-withdrawn scan-sim xprop-sim report-targets report-clocks

# Release 1.1: sign-off of the ECO layout, then the same own checks on its netlists and layout
ECO_OWN_CHECKS := PNR_DIR=$(ECO_PNR_DIR) SCAN_DIR=$(ECO_BUILD)/scan XPROP_DIR=$(ECO_BUILD)/xprop \
    XPROP_NETLISTS="$(ECO_SYNTH_NETLIST) $(ECO_PNR_DIR)/final.v" TARGETS_DIR=$(ECO_BUILD)/targets TARGETS_STAGES=final \
    CLOCKS_DIR=$(ECO_BUILD)/clocks CLOCKS_STAGES=final
.PHONY: signoff-1.1 own-checks-1.1 check-withdrawn-1.1
signoff-1.1: eco-layout eco-tb
	status=0; \
	signoff run signoff/$(DESIGN)_1.1.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.1 || status=1; \
	exit $$status

own-checks-1.1: eco-layout
	$(MAKE) --no-print-directory check-withdrawn-1.1
	$(MAKE) --no-print-directory $(ECO_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks

check-withdrawn-1.1: release
	scripts/check_withdrawn.sh $(RELEASE) $(ECO_SYNTH_NETLIST) $(ECO_RTL_FILES) \
	    $(wildcard $(ECO_PNR_DIR)/*.v $(ECO_PNR_DIR)/*.def $(ECO_PNR_DIR)/*.gds)
-include flow/views.mk

# Release 1.2: sign-off of the new layout, then the own checks with the targets of 1.2
# The frozen check compares the new layout with release 1.0's, so that is built first.
R12_OWN_CHECKS := PNR_DIR=$(R12_PNR_DIR) SCAN_DIR=$(R12_BUILD)/scan XPROP_DIR=$(R12_BUILD)/xprop \
    XPROP_NETLISTS="$(ECO_SYNTH_NETLIST) $(R12_PNR_DIR)/final.v" TARGETS_DIR=$(R12_BUILD)/targets TARGETS_STAGES=final \
    CLOCKS_DIR=$(R12_BUILD)/clocks CLOCKS_STAGES=final TARGETS_SLVT_LIMIT=17.2 CLOCKS_HOLD_LIMIT=2900
CHAIN_TOLERANCE := 4
.PHONY: signoff-1.2 own-checks-1.2 check-withdrawn-1.2 chain-lengths-1.2 chain-lengths-bad report-clocks-hold-bad
signoff-1.2: layout-1.2 layout eco-tb
	status=0; \
	signoff run signoff/$(DESIGN)_1.2.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.2 || status=1; \
	exit $$status

own-checks-1.2: layout-1.2
	$(MAKE) --no-print-directory check-withdrawn-1.2
	$(MAKE) --no-print-directory $(R12_OWN_CHECKS) scan-sim xprop-sim report-targets report-clocks
	$(MAKE) --no-print-directory chain-lengths-1.2 chain-lengths-bad report-clocks-hold-bad

# The hold buffer bound of 1.2 on the 1.1 layout, which must fail
report-clocks-hold-bad: eco-layout
	@mkdir -p $(R12_BUILD)/clocks/bad
	@$(MAKE) --no-print-directory report-clocks PNR_DIR=$(ECO_PNR_DIR) CLOCKS_DIR=$(R12_BUILD)/clocks/bad \
	    CLOCKS_STAGES=final CLOCKS_HOLD_LIMIT=2900 > $(R12_BUILD)/clocks/bad/check.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q 'report_clocks: FAIL: [0-9]* hold buffers, more than 2900' $(R12_BUILD)/clocks/bad/check.log; then \
	        grep 'report_clocks: FAIL: [0-9]* hold buffers' $(R12_BUILD)/clocks/bad/check.log; \
	        echo "report-clocks-hold-bad: PASS: the 1.1 layout fails the bound as it must"; \
	    else \
	        echo "report-clocks-hold-bad: FAIL: the 1.1 layout passed the hold buffer bound"; exit 1; \
	    fi

check-withdrawn-1.2: release
	scripts/check_withdrawn.sh $(RELEASE) $(ECO_SYNTH_NETLIST) $(ECO_RTL_FILES) \
	    $(wildcard $(R12_PNR_DIR)/*.v $(R12_PNR_DIR)/*.def $(R12_PNR_DIR)/*.gds)

# Each chain of 1.2 on the clock of the same chain of 1.1, and as long within a few flops
$(R12_BUILD)/scan/chains_1.1.txt: $(ECO_PNR_DIR)/final.v $(NETLIST_CELLS)/done scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(ECO_PNR_DIR)/final.v --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' --out $@

chain-lengths-1.2: $(R12_BUILD)/scan/chains_1.1.txt
	@test -s $(R12_BUILD)/scan/chains.txt || { echo "chain-lengths: FAIL: no chain list of 1.2, run scan-sim first"; exit 1; }
	python3 scripts/compare_chains.py $(R12_BUILD)/scan/chains.txt $< --tolerance $(CHAIN_TOLERANCE)

# A chain list with one chain cut ten flops short must fail
chain-lengths-bad: $(R12_BUILD)/scan/chains_1.1.txt
	@awk '!/^#/ && $$1 == 3 { $$2 -= 10 } { print }' $< > $(R12_BUILD)/scan/chains_short.txt
	@if python3 scripts/compare_chains.py $(R12_BUILD)/scan/chains_short.txt $< --tolerance $(CHAIN_TOLERANCE) \
	        > $(R12_BUILD)/scan/chains_bad.log; then \
	    echo "chain-lengths-bad: FAIL: a chain ten flops short passed"; exit 1; \
	fi; \
	grep 'FAIL' $(R12_BUILD)/scan/chains_bad.log; echo "chain-lengths-bad: PASS: the check fails as it must"

# Derivative S4: its layout, sign-off, checks and views
-include s4/s4.mk

# Release 1.3: its bench, layout, sign-off, checks and views
-include r13/r13.mk

# Release 1.4: its ECO layout, sign-off, checks and views
-include r14/r14.mk

# Release 1.4 spare cells and the metal-only trial on them
-include r14/spares.mk

# Derivative S4 1.1: its RTL, bench, ECO layout, sign-off, checks and views
-include s41/s41.mk

# Timer gap between the layout tool and sign-off, path by path
-include flow/gap.mk
# Release 1.5: its layout, sign-off, checks and views
-include r15/r15.mk
# Derivative C 1.0: its layout, sign-off, checks and views
-include c/c.mk
