# Timer gap between the layout tool and sign-off, traced path by path

GAP_S4_PNR_DIR ?= $(BUILD)/s4/pnr
GAP_S4_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)_s4
GAP_R12_PNR_DIR ?= $(BUILD)/r12/pnr
GAP_R12_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)_1.2
GAP_R13_PNR_DIR ?= $(BUILD)/r13/pnr
GAP_R13_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)_1.3
GAP_PYTHON ?= python3
GAP_TOP ?= 200
GAP_COUNT ?= 10
GAP_TIMEOUT ?= 1800
GAP_ROOT ?= $(BUILD)/gap_trace

.PHONY: trace-gap-bad

trace-gap-s4: GAP_PNR_DIR = $(GAP_S4_PNR_DIR)
trace-gap-s4: GAP_SIGNOFF_DIR = $(GAP_S4_SIGNOFF_DIR)
trace-gap-s4: GAP_SDC = constraints/s4/func.sdc
trace-gap-s4: GAP_LABEL = derivative S4
trace-gap-s4: export RULE_SLOTS = $(S4_SLOTS)

trace-gap-1.2: GAP_PNR_DIR = $(GAP_R12_PNR_DIR)
trace-gap-1.2: GAP_SIGNOFF_DIR = $(GAP_R12_SIGNOFF_DIR)
trace-gap-1.2: GAP_SDC = constraints/func.sdc
trace-gap-1.2: GAP_LABEL = release 1.2

trace-gap-1.3: GAP_PNR_DIR = $(GAP_R13_PNR_DIR)
trace-gap-1.3: GAP_SIGNOFF_DIR = $(GAP_R13_SIGNOFF_DIR)
trace-gap-1.3: GAP_SDC = constraints/r13/func.sdc
trace-gap-1.3: GAP_LABEL = release 1.3

# Sessions of the layout tool: load, order of constraints and parasitics, extraction, joint inputs
# Each of the first four is one step nearer to sign-off's inputs, and the last two try the remedies.
GAP_SESSION_layout := flow constraints - -
GAP_SESSION_layout_parasitics := flow parasitics - -
GAP_SESSION_layout_signoff_spef := flow parasitics signoff_spef -
GAP_SESSION_signoff := signoff - - -
GAP_SESSION_layout_remedy := flow parasitics - 0
GAP_SESSION_signoff_joint := signoff - - 0
GAP_DIR = $(GAP_ROOT)/$*
gap_empty :=
gap_space := $(gap_empty) $(gap_empty)
GAP_COMPARE = $(GAP_PYTHON) scripts/trace_gap.py --trace-dir $(GAP_DIR) --signoff $(GAP_SIGNOFF_DIR) \
    --flow-spef $(GAP_PNR_DIR)/final.spef --signoff-spef $(GAP_SIGNOFF_DIR)/parasitics/SS.spef \
    --label "$(GAP_LABEL)" --top $(GAP_TOP) --count $(GAP_COUNT)

# Run the named sessions side by side at one thread each, and stop on any that did not pass
define gap_wave
for session in $(foreach name,$(1),$(name):$(subst $(gap_space),:,$(strip $(GAP_SESSION_$(name))))); do \
    set -- $$(echo $$session | tr : ' '); \
    order=; [ $$3 = - ] || order=$$3; \
    spef=; [ $$4 != signoff_spef ] || spef=$(GAP_SIGNOFF_DIR)/parasitics/SS.spef; \
    joint=; [ $$5 = - ] || joint=$$5; \
    echo "trace-gap: session $$1, log in $(GAP_DIR)/$$1.log"; \
    ( TRACE_LOAD=$$2 TRACE_NAME=$$1 TRACE_ORDER=$$order TRACE_SPEF=$$spef TRACE_JOINT=$$joint TRACE_OUT=$(GAP_DIR) \
      TRACE_ENDPOINTS=$(GAP_DIR)/endpoints.txt TRACE_WORST=$(GAP_TOP) TRACE_SIGNOFF_DIR=$(GAP_SIGNOFF_DIR) \
      PNR_DIR=$(GAP_PNR_DIR) FLOW_SDC=$(GAP_SDC) THREADS=1 \
      timeout $(GAP_TIMEOUT) $(PNR_RUN) scripts/trace_gap.tcl > $(GAP_DIR)/$$1.log 2>&1; \
      echo $$? > $(GAP_DIR)/$$1.status ) & \
done; wait; \
failed=0; \
for name in $(1); do \
    grep '^trace_gap: ' $(GAP_DIR)/$$name.log; \
    if [ "$$(cat $(GAP_DIR)/$$name.status)" != 0 ] || ! grep -q '^trace_gap: PASS' $(GAP_DIR)/$$name.log; then \
        tail -n 5 $(GAP_DIR)/$$name.log; echo "trace-gap: FAIL: session $$name"; failed=1; fi; \
done; \
[ $$failed = 0 ]
endef

# Trace sign-off's worst endpoints in the layout timer first, then those and the layout timer's worst in every
# session, the layout timer's own again
trace-gap-%:
	@mkdir -p $(GAP_DIR)
	@echo "trace-gap: $(GAP_LABEL), layout $(GAP_PNR_DIR), sign-off $(GAP_SIGNOFF_DIR), into $(GAP_DIR)"
	@rm -f $(GAP_DIR)/*.status $(GAP_DIR)/report.txt
	@$(GAP_COMPARE) --endpoints $(GAP_DIR)/endpoints.txt
	@$(call gap_wave,layout)
	@$(GAP_COMPARE) --endpoints $(GAP_DIR)/endpoints.txt --layout-slacks $(GAP_DIR)/layout/slacks.tsv
	@$(call gap_wave,layout layout_parasitics layout_signoff_spef signoff layout_remedy)
	@$(call gap_wave,signoff_joint)
	@$(GAP_COMPARE)
	@echo "trace-gap: PASS: report in $(GAP_DIR)/report.txt"

# A path report cut off before its slack must stop the comparison with its message
GAP_BAD_CASE := tests/cases/gap_trace_cut_path.sh
trace-gap-bad:
	@mkdir -p $(GAP_ROOT)/bad
	@GAP_PYTHON=$(GAP_PYTHON) bash $(GAP_BAD_CASE) $(GAP_ROOT)/bad > $(GAP_ROOT)/bad/case.log 2>&1; status=$$?; \
	    grep '^trace_gap: \|^gap_trace_cut_path: ' $(GAP_ROOT)/bad/case.log; \
	    if [ $$status -ne 0 ] && grep -q '^trace_gap: FAIL: .*/paths.rpt: the path to scan_out\[8\] ends before its slack' \
	        $(GAP_ROOT)/bad/case.log; then \
	        echo "trace-gap-bad: PASS: $(GAP_BAD_CASE) fails as it must"; \
	    else \
	        echo "trace-gap-bad: FAIL: $(GAP_BAD_CASE) was not caught"; exit 1; \
	    fi
