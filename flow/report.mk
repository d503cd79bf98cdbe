# Layout targets that the sign-off does not measure

TARGETS_DIR := $(BUILD)/targets
TARGETS_STAGES := 1_floorplan final
TARGETS_ENV := $(PNR_ENV) FLOW_SDC=constraints/func.sdc TARGETS_DIR=$(TARGETS_DIR)

.PHONY: report-targets report-targets-bad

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
