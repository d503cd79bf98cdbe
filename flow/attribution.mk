# Attribution of cells and power on a routed layout

ATTR_START_DIR ?= $(PNR_DIR)
ATTR_START_STAGES ?= 3_place 4_cts 5_global_route 5_route 5_recover 6_eco final
ATTR_PNR_DIR ?= $(ECO_PNR_DIR)
ATTR_PNR_STAGES ?= 6_eco final
ATTR_PNR_LABEL ?= eco
ATTR_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)_1.1
ATTR_LEF ?= $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(RELEASE)/lef/fakeram_256x64.lef $(RELEASE)/lef/fakeram_256x128.lef
ATTR_PYTHON ?= python3
ATTR_GAP_SESSIONS := flow:slow:SS flow:fast:FF func:slow:SS func:fast:FF
ATTR_SDC_DIR ?= constraints
ATTR_FLOW_SDC ?=

.PHONY: attribution-bad

# Release 1.2 is laid out in one folder, from placement to the final stage
attribution-1.2: ATTR_START_DIR = $(R12_PNR_DIR)
attribution-1.2: ATTR_PNR_DIR = $(R12_PNR_DIR)
attribution-1.2: ATTR_PNR_STAGES = final
attribution-1.2: ATTR_PNR_LABEL = r12
attribution-1.2: ATTR_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_1.2

# Derivative S4 likewise, with its own constraints and slot count
attribution-s4: ATTR_START_DIR = $(S4_PNR_DIR)
attribution-s4: ATTR_PNR_DIR = $(S4_PNR_DIR)
attribution-s4: ATTR_PNR_STAGES = final
attribution-s4: ATTR_PNR_LABEL = s4
attribution-s4: ATTR_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_s4
attribution-s4: ATTR_SDC_DIR = constraints/s4
attribution-s4: export RULE_SLOTS = $(S4_SLOTS)

# Release 1.3 likewise, with its own constraints
attribution-1.3: ATTR_START_DIR = $(R13_PNR_DIR)
attribution-1.3: ATTR_PNR_DIR = $(R13_PNR_DIR)
attribution-1.3: ATTR_PNR_STAGES = final
attribution-1.3: ATTR_PNR_LABEL = r13
attribution-1.3: ATTR_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_1.3
attribution-1.3: ATTR_SDC_DIR = constraints/r13

# Release 1.5 likewise, with 1.3's mode constraints
attribution-1.5: ATTR_START_DIR = $(R15_PNR_DIR)
attribution-1.5: ATTR_PNR_DIR = $(R15_PNR_DIR)
attribution-1.5: ATTR_PNR_STAGES = final
attribution-1.5: ATTR_PNR_LABEL = r15
attribution-1.5: ATTR_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_1.5
attribution-1.5: ATTR_SDC_DIR = constraints/r13
attribution-1.5: ATTR_FLOW_SDC = constraints/r15/flow.sdc

# Release 1.4, the ECO on 1.2's routed layout, against its start
attribution-1.4: ATTR_START_DIR = $(R12_PNR_DIR)
attribution-1.4: ATTR_PNR_DIR = $(R14_PNR_DIR)
attribution-1.4: ATTR_PNR_STAGES = 6_eco final
attribution-1.4: ATTR_PNR_LABEL = r14
attribution-1.4: ATTR_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_1.4
# Derivative C in one folder, with 1.0's mode constraints and its own layout constraints
attribution-c: ATTR_START_DIR = $(C_PNR_DIR)
attribution-c: ATTR_PNR_DIR = $(C_PNR_DIR)
attribution-c: ATTR_PNR_STAGES = final
attribution-c: ATTR_PNR_LABEL = c
attribution-c: ATTR_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_c
attribution-c: ATTR_FLOW_SDC = constraints/c/flow.sdc
# Cells, timer gap, macro clocks and power of one layout, into ATTR_DIR
# The four timer sessions run side by side at one thread each. Power comes last, so that a sign-off run without
# a power figure still leaves the other reports, and fails the target.
attribution-%:
	$(eval ATTR_DIR ?= $(BUILD)/attribution_$*)
	@mkdir -p $(ATTR_DIR)/gap
	@echo "attribution: cells of $(ATTR_PNR_DIR), log in $(ATTR_DIR)/cells.log"
	@$(ATTR_PYTHON) scripts/attribute_cells.py --start-dir $(ATTR_START_DIR) --start-stages "$(ATTR_START_STAGES)" \
	    --pnr-dir $(ATTR_PNR_DIR) --pnr-stages "$(ATTR_PNR_STAGES)" --pnr-label "$(ATTR_PNR_LABEL)" \
	    --lef $(ATTR_LEF) --out $(ATTR_DIR) > $(ATTR_DIR)/cells.log 2>&1; status=$$?; \
	    grep '^attribute_cells: ' $(ATTR_DIR)/cells.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^attribute_cells: PASS' $(ATTR_DIR)/cells.log; then \
	        tail -n 5 $(ATTR_DIR)/cells.log; echo "attribution: FAIL: cells"; exit 1; fi
	@for session in $(ATTR_GAP_SESSIONS); do \
	    set -- $$(echo $$session | tr : ' '); \
	    sdc=$(ATTR_SDC_DIR)/$$1.sdc; \
	    if [ $$1 = flow ] && [ -n "$(ATTR_FLOW_SDC)" ]; then sdc=$(ATTR_FLOW_SDC); fi; \
	    echo "attribution: layout timer, $$sdc at $$3, log in $(ATTR_DIR)/gap/$$1_$$3.log"; \
	    ( PNR_DIR=$(ATTR_PNR_DIR) FLOW_SDC=$$sdc GAP_CORNER=$$2 GAP_OUT=$(ATTR_DIR)/gap/$$1_$$3.tsv \
	      THREADS=1 timeout 1800 $(PNR_RUN) scripts/timer_gap.tcl > $(ATTR_DIR)/gap/$$1_$$3.log 2>&1; \
	      echo $$? > $(ATTR_DIR)/gap/$$1_$$3.status ) & \
	done; wait; \
	failed=0; \
	for session in $(ATTR_GAP_SESSIONS); do \
	    set -- $$(echo $$session | tr : ' '); log=$(ATTR_DIR)/gap/$$1_$$3.log; \
	    grep '^timer_gap: ' $$log; \
	    if [ "$$(cat $(ATTR_DIR)/gap/$$1_$$3.status)" != 0 ] || ! grep -q '^timer_gap: PASS' $$log; then \
	        tail -n 5 $$log; echo "attribution: FAIL: layout timer, $$1.sdc at $$3"; failed=1; fi; \
	done; \
	exit $$failed
	@$(ATTR_PYTHON) scripts/timer_gap.py --gap-dir $(ATTR_DIR)/gap --signoff $(ATTR_SIGNOFF_DIR) --out $(ATTR_DIR) \
	    > $(ATTR_DIR)/timer_gap.log 2>&1; status=$$?; \
	    grep '^timer_gap: ' $(ATTR_DIR)/timer_gap.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^timer_gap: PASS' $(ATTR_DIR)/timer_gap.log; then \
	        tail -n 5 $(ATTR_DIR)/timer_gap.log; echo "attribution: FAIL: timer gap"; exit 1; fi
	@echo "attribution: power of $(ATTR_SIGNOFF_DIR)"
	@rm -f $(ATTR_DIR)/power.txt
	@$(ATTR_PYTHON) scripts/attribute_power.py --cells $(ATTR_DIR)/cells.tsv --signoff $(ATTR_SIGNOFF_DIR) \
	    --out $(ATTR_DIR) > $(ATTR_DIR)/power.log 2>&1; status=$$?; \
	    grep '^attribute_power: ' $(ATTR_DIR)/power.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^attribute_power: PASS' $(ATTR_DIR)/power.log; then \
	        tail -n 5 $(ATTR_DIR)/power.log; rm -f $(ATTR_DIR)/power.txt; fi
	@{ \
	    echo "Attribution of $(ATTR_PNR_DIR)/final, power and sign-off timing from $(ATTR_SIGNOFF_DIR)"; echo; \
	    sed -n '/^By class$$/,/^By class in detail$$/p' $(ATTR_DIR)/hold_buffers.txt | sed '$$d' | sed '1s/^/Hold buffers, /'; \
	    sed -n '/^By stage and name$$/,/^By the net they drive$$/p' $(ATTR_DIR)/repair_buffers.txt | sed '$$d' | \
	        sed '1s/^/Timing-repair buffers, /'; \
	    if [ -f $(ATTR_DIR)/power.txt ]; then \
	        sed -n '/^By group$$/,/^By threshold$$/p' $(ATTR_DIR)/power.txt | sed '$$d' | sed '1s/^/Standard-cell power, /'; \
	    else \
	        echo "Standard-cell power: not attributed, see $(ATTR_DIR)/power.log"; echo; \
	    fi; \
	    echo "Timer gap"; echo; cat $(ATTR_DIR)/timer_gap_summary.txt; echo; \
	    cat $(ATTR_DIR)/macro_clocks.txt; \
	} > $(ATTR_DIR)/attribution.txt
	@test -f $(ATTR_DIR)/power.txt || { echo "attribution: FAIL: power, the other reports are in $(ATTR_DIR)"; exit 1; }
	@echo "attribution: PASS: reports in $(ATTR_DIR), summary $(ATTR_DIR)/attribution.txt"

# A layout with a cell of no class must stop the cell attribution with its message
ATTR_BAD_CASE := tests/cases/attr_unclassified_cell.sh
attribution-bad:
	@mkdir -p $(BUILD)/attribution_bad
	@ATTR_PYTHON=$(ATTR_PYTHON) ATTR_LEF="$(ATTR_LEF)" bash $(ATTR_BAD_CASE) $(BUILD)/attribution_bad \
	    > $(BUILD)/attribution_bad/case.log 2>&1; status=$$?; \
	    grep '^attribute_cells: \|^attr_unclassified_cell: ' $(BUILD)/attribution_bad/case.log; \
	    if [ $$status -ne 0 ] && grep -q '^attribute_cells: FAIL: 1 cells in no class, first mystery1 ' \
	        $(BUILD)/attribution_bad/case.log; then \
	        echo "attribution-bad: PASS: $(ATTR_BAD_CASE) fails as it must"; \
	    else \
	        echo "attribution-bad: FAIL: $(ATTR_BAD_CASE) was not caught"; exit 1; \
	    fi
