# Layout targets that the sign-off does not measure

TARGETS_DIR := $(BUILD)/targets
TARGETS_STAGES := 1_floorplan final
TARGETS_SLVT_LIMIT ?= 25.0
TARGETS_PORT_DISTANCE_LIMIT ?=
MODE_SDC_DIR ?= constraints
TARGETS_ENV := $(PNR_ENV) FLOW_SDC=$(MODE_SDC_DIR)/func.sdc TARGETS_DIR=$(TARGETS_DIR) TARGETS_SLVT_LIMIT=$(TARGETS_SLVT_LIMIT) \
    TARGETS_PORT_DISTANCE_LIMIT=$(TARGETS_PORT_DISTANCE_LIMIT)

.PHONY: report-targets report-targets-bad report-targets-case

# Report utilization, SLVT share and port register arrivals of each stage
report-targets:
	@mkdir -p $(TARGETS_DIR)
	@for stage in $(TARGETS_STAGES); do \
	    echo "report-targets: $$stage, log in $(TARGETS_DIR)/$$stage.log"; \
	    $(TARGETS_ENV) TARGETS_STAGE=$$stage $(PNR_RUN) scripts/report_targets.tcl \
	        > $(TARGETS_DIR)/$$stage.log 2>&1; status=$$?; \
	    grep '^report_targets: ' $(TARGETS_DIR)/$$stage.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^report_targets: PASS' $(TARGETS_DIR)/$$stage.log; then \
	        tail -n 5 $(TARGETS_DIR)/$$stage.log; echo "report-targets: FAIL: $$stage"; exit 1; \
	    fi; \
	done
	@echo "report-targets: PASS: $(TARGETS_STAGES)"

# Report of the final stage with a test case planted in the loaded copy, for the checks that must fail
report-targets-case:
	@mkdir -p $(TARGETS_DIR)
	@test -n "$(TARGETS_CASE)" || { echo "report-targets-case: FAIL: no TARGETS_CASE"; exit 1; }
	$(TARGETS_ENV) TARGETS_STAGE=final TARGETS_CASE=$(TARGETS_CASE) $(PNR_RUN) scripts/report_targets.tcl

# Same report with every RVT cell of the final stage swapped to SLVT, which must fail
TARGETS_BAD_CASE := tests/cases/targets_slvt_swap.tcl
report-targets-bad:
	@mkdir -p $(TARGETS_DIR)/bad
	@$(TARGETS_ENV) TARGETS_DIR=$(TARGETS_DIR)/bad TARGETS_STAGE=final TARGETS_CASE=$(TARGETS_BAD_CASE) \
	    $(PNR_RUN) scripts/report_targets.tcl > $(TARGETS_DIR)/bad/final.log 2>&1; status=$$?; \
	    grep '^report_targets: ' $(TARGETS_DIR)/bad/final.log | grep -E 'case|SLVT|FAIL'; \
	    if [ $$status -ne 0 ] && grep -q '^report_targets: FAIL: SLVT share' $(TARGETS_DIR)/bad/final.log; then \
	        echo "report-targets-bad: PASS: $(TARGETS_BAD_CASE) fails as it must"; \
	    else \
	        echo "report-targets-bad: FAIL: $(TARGETS_BAD_CASE) was not caught"; exit 1; \
	    fi

# Clock trees, cell classes and hold buffers of the floorplan and the final layout

CLOCKS_DIR := $(BUILD)/clocks
CLOCKS_STAGES := 1_floorplan final
CLOCKS_HOLD_LIMIT ?=
CLOCKS_SLEW_LIMIT ?=
CLOCKS_ENV := $(PNR_ENV) FLOW_SDC=$(MODE_SDC_DIR)/func.sdc CLOCKS_DIR=$(CLOCKS_DIR) CLOCKS_HOLD_LIMIT=$(CLOCKS_HOLD_LIMIT) \
    CLOCKS_SLEW_LIMIT=$(CLOCKS_SLEW_LIMIT)

.PHONY: report-clocks report-clocks-bad

# Report the classes and utilization of each stage, and the clock figures of the final one
report-clocks:
	@mkdir -p $(CLOCKS_DIR)
	@for stage in $(CLOCKS_STAGES); do \
	    echo "report-clocks: $$stage, log in $(CLOCKS_DIR)/$$stage.log"; \
	    $(CLOCKS_ENV) CLOCKS_STAGE=$$stage timeout 900 $(PNR_RUN) scripts/report_clocks.tcl \
	        > $(CLOCKS_DIR)/$$stage.log 2>&1; status=$$?; \
	    grep '^report_clocks: ' $(CLOCKS_DIR)/$$stage.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^report_clocks: PASS' $(CLOCKS_DIR)/$$stage.log; then \
	        tail -n 5 $(CLOCKS_DIR)/$$stage.log; echo "report-clocks: FAIL: $$stage"; exit 1; \
	    fi; \
	done
	@echo "report-clocks: PASS: $(CLOCKS_STAGES)"

# Each bad case on the final stage must fail with its own message
CLOCKS_BAD_CASES := \
    clocks_macro_clock_cut:'FAIL: SS: no clock arrival at 1 flop or macro clock pins' \
    clocks_unnamed_buffer:'FAIL: 1 cells in no class' \
    clocks_missing_spef:'FAIL: no parasitics' \
    clocks_hclk_root_cut:'FAIL: hclk: no clock buffers on the tree'
report-clocks-bad:
	@mkdir -p $(CLOCKS_DIR)/bad
	@missed=0; \
	for entry in $(CLOCKS_BAD_CASES); do \
	    case_name=$${entry%%:*}; expected=$${entry#*:}; \
	    log=$(CLOCKS_DIR)/bad/$$case_name.log; \
	    echo "report-clocks-bad: $$case_name, log in $$log"; \
	    $(CLOCKS_ENV) CLOCKS_DIR=$(CLOCKS_DIR)/bad CLOCKS_STAGE=final CLOCKS_CASE=tests/cases/$$case_name.tcl \
	        timeout 900 $(PNR_RUN) scripts/report_clocks.tcl > $$log 2>&1; status=$$?; \
	    grep '^report_clocks: ' $$log | grep -E 'case|FAIL'; \
	    if [ $$status -ne 0 ] && grep -qF "report_clocks: $$expected" $$log; then \
	        echo "report-clocks-bad: $$case_name fails as it must"; \
	    else \
	        echo "report-clocks-bad: $$case_name was not caught"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "report-clocks-bad: FAIL: $$missed cases not caught"; exit 1; fi; \
	echo "report-clocks-bad: PASS: every case failed as it must"

# Worst slack into each rank and at each port group, from the sign-off timing facts
SIGNOFF_TIMING := $(BUILD)/signoff/$(DESIGN)/timing
.PHONY: report-ranks report-ranks-bad
report-ranks:
	@mkdir -p $(TARGETS_DIR)
	@python3 scripts/rank_slack.py $(SIGNOFF_TIMING)/func/SS/sta.tsv --check setup | tee $(TARGETS_DIR)/ranks_setup_SS.rpt
	@python3 scripts/rank_slack.py $(SIGNOFF_TIMING)/func/FF/sta.tsv --check hold | tee $(TARGETS_DIR)/ranks_hold_FF.rpt

# Same report with the output port paths taken out, which must fail
report-ranks-bad:
	@mkdir -p $(TARGETS_DIR)/bad
	@grep -v 'output setup' $(SIGNOFF_TIMING)/func/SS/sta.tsv > $(TARGETS_DIR)/bad/sta_no_outputs.tsv
	@if python3 scripts/rank_slack.py $(TARGETS_DIR)/bad/sta_no_outputs.tsv > $(TARGETS_DIR)/bad/ranks.log; then \
	    echo "report-ranks-bad: FAIL: missing output port paths were not caught"; exit 1; \
	fi; \
	tail -n 1 $(TARGETS_DIR)/bad/ranks.log; \
	echo "report-ranks-bad: PASS: missing output port paths fail as they must"
