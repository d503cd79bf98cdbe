# Derivative S4 1.1 metal-only trial with a spare flop, on S4 1.1's routed layout. The trial is not a release.

S41_TRIAL_DIR := $(S41_BUILD)/metal_trial
S41_TRIAL_ENV := NETLIST=$(S41_SYNTH_NETLIST) PNR_DIR=$(S41_TRIAL_DIR) FLOW_SDC=constraints/s4/flow.sdc \
    FLOW_LAYER="$(S41_LAYER)" THREADS=$(S41_THREADS) RULE_SLOTS=$(S4_SLOTS) METAL_TRIAL_START=$(S41_TRIAL_DIR)/start.odb \
    METAL_TRIAL_KIND=flop
S41_TRIAL_THREADS := 4

.PHONY: metal-trial-s4-1.1 metal-trial-s4-1.1-frozen metal-trial-s4-1.1-timing metal-trial-s4-1.1-timing-bad \
    metal-trial-s4-1.1-scan metal-trial-s4-1.1-checks
metal-trial-s4-1.1: $(S41_TRIAL_DIR)/final.gds

$(S41_STAMPS)/metal_trial_start.sha: $(S41_PNR_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ $(S41_PNR_DIR)/final.odb $(S41_PNR_DIR)/final.def

$(S41_TRIAL_DIR)/final.odb $(S41_TRIAL_DIR)/final.def $(S41_TRIAL_DIR)/final.v $(S41_TRIAL_DIR)/final.gds &: \
        $(S41_STAMPS)/metal_trial_start.sha $(STAMPS)/pnr_common.sha $(STAMPS)/pnr_metal_trial.sha flow/merge_gds.py
	@mkdir -p $(S41_TRIAL_DIR)/logs
	cp $(S41_PNR_DIR)/final.odb $(S41_TRIAL_DIR)/start.odb
	cp $(S41_PNR_DIR)/final.def $(S41_TRIAL_DIR)/start.def
	@echo "trial: metal_trial -> $(S41_TRIAL_DIR)/logs/metal_trial.log"
	@$(S41_TRIAL_ENV) $(PNR_RUN) flow/hazel_cls/metal_trial.tcl > $(S41_TRIAL_DIR)/logs/metal_trial.log 2>&1 || \
	    { tail -n 20 $(S41_TRIAL_DIR)/logs/metal_trial.log; echo "trial: metal_trial failed"; exit 1; }
	@grep '^trial: \|^flow: \|^merge: wrote' $(S41_TRIAL_DIR)/logs/metal_trial.log

# The spare flop that the trial used, from its log
s41_trial_flop = $$(sed -n 's/^trial: \(spare_[0-9]*_flop[0-9]*\) is .*/\1/p' $(S41_TRIAL_DIR)/logs/metal_trial.log)

# Base layers, ports, pins, pin order and outline of the trial against its start
metal-trial-s4-1.1-frozen: $(S41_TRIAL_DIR)/final.gds
	signoff run s41/metal_trial.toml --only frozen --out $(S41_TRIAL_DIR)/signoff_frozen -j $(S41_TRIAL_THREADS) \
	    -D layout=$(S41_TRIAL_DIR)

# Sign-off's timing of the trial in both modes and every corner, with paths to and from the spare flop
metal-trial-s4-1.1-timing: $(S41_TRIAL_DIR)/final.gds
	signoff run signoff/$(DESIGN)_s4_1.1.toml --only slack,electrical --out $(S41_TRIAL_DIR)/signoff_timing \
	    -j $(S41_TRIAL_THREADS) -D layout=$(S41_TRIAL_DIR)
	python3 scripts/timed_paths.py $(S41_TRIAL_DIR)/signoff_timing/timing "$(s41_trial_flop)"

# The same search for a spare flop that the trial left on its tie net, which times no path and must fail
metal-trial-s4-1.1-timing-bad:
	@test -d $(S41_TRIAL_DIR)/signoff_timing/timing || { echo "$@: FAIL: no timing run of the trial"; exit 1; }
	@unused=$$(grep -o 'spare_[0-9]*_flop[0-9]*' $(S41_TRIAL_DIR)/final.def | sort -u | grep -vx "$(s41_trial_flop)" | head -n 1); \
	if python3 scripts/timed_paths.py $(S41_TRIAL_DIR)/signoff_timing/timing $$unused > $(S41_TRIAL_DIR)/timing_bad.log 2>&1; then \
	    echo "$@: FAIL: unused spare $$unused passed"; exit 1; \
	fi; \
	grep -q "times no path to $$unused" $(S41_TRIAL_DIR)/timing_bad.log || { echo "$@: FAIL: no verdict"; exit 1; }; \
	tail -n 1 $(S41_TRIAL_DIR)/timing_bad.log; echo "$@: PASS: unused spare $$unused times no path, as it must"

# The project's chain trace and shift simulation on the trial netlist, with the spare flop on its chain, and the
# chain balance
metal-trial-s4-1.1-scan: $(S41_TRIAL_DIR)/final.gds
	@$(MAKE) --no-print-directory scan-sim RULE_SLOTS=$(S4_SLOTS) SCAN_NETLIST=$(S41_TRIAL_DIR)/final.v \
	    SCAN_DIR=$(S41_TRIAL_DIR)/scan SCAN_SETTINGS="flow/hazel_cls/setup.tcl $(S4_SETTINGS)" SCAN_SPARES='spare_*' \
	    > $(S41_TRIAL_DIR)/scan.log 2>&1; status=$$?; cat $(S41_TRIAL_DIR)/scan.log; exit $$status
	@grep -q "spare flop $(s41_trial_flop) on chain" $(S41_TRIAL_DIR)/scan.log || \
	    { echo "$@: FAIL: the chain trace did not find $(s41_trial_flop) on a chain"; exit 1; }
	python3 scripts/check_chain_balance.py $(S41_TRIAL_DIR)/scan/chains.txt --tolerance-pct $(S4_CHAIN_TOLERANCE_PCT)

metal-trial-s4-1.1-checks: metal-trial-s4-1.1-frozen metal-trial-s4-1.1-timing metal-trial-s4-1.1-timing-bad \
    metal-trial-s4-1.1-scan
