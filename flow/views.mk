# Hand-off views

VIEWS_PNR_DIR ?= $(PNR_DIR)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_RUN ?=
VIEWS_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)/report.json
VIEWS_PIN_ORDER_REFERENCE ?=
VIEWS_PIN_ORDER_KEEP ?= places
VIEWS_TOLERANCE_PS ?= 2
VIEWS_BAD_DIR ?= $(VIEWS_DIR)_bad
VIEWS_LIB_DIR ?= $(BUILD)/views_lib
VIEWS_BAD_CASES := $(sort $(wildcard tests/cases/views_*.sh))
VIEWS_LAYOUT := $(addprefix $(VIEWS_PNR_DIR)/,final.odb final.def final.v final.gds)
VIEWS_SDC_DIR ?= constraints
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_DIR)/$(mode).sdc)
PYTHON ?= python3

# Liberty comparison
# 80 ps is the only clock slew between 0 and 160 ps, and 46.08 fF the smaller of the two loads, that
# are index points of every table of the three views, so that no value is interpolated. The arcs are
# held to the 2 ps of the slack comparison, because at an index point the view and the timer do the
# same sums, and only about 6 ps of the block's hold slack remain once flat timing at a top has
# taken its share.
VIEWS_LIBERTY_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_LIBERTY_CLOCK_SLEW_PS ?= 80
VIEWS_LIBERTY_DATA_SLEW_PS ?= 20
VIEWS_LIBERTY_LOAD_FF ?= 46.08
VIEWS_LIBERTY_TOLERANCE_PS ?= 2
VIEWS_LIBERTY_DERATE ?= 1

# Layout tool settings for the session that writes the timing model
VIEWS_MODEL_SETTINGS ?= tools/views_model.tcl

# Arcs that may lie past the tolerance, on the safe side only, as PORT:KIND:LIMIT_PS
# Each has its cause in the integration guide, section Timing views.
VIEWS_LIBERTY_SAFE ?= hrdata[*]:output_max:3

# Open tools for the steps that must match sign-off's extraction and timer
VIEWS_OPENROAD := openroad -no_init -exit
VIEWS_TIMER := sta -no_init -no_splash -threads 1 -exit
VIEWS_ENV := $(PNR_ENV) VIEWS_PNR_DIR=$(VIEWS_PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIB_DIR=$(VIEWS_LIB_DIR) \
    VIEWS_MODEL_SETTINGS=$(VIEWS_MODEL_SETTINGS) VIEWS_SDC_DIR=$(VIEWS_SDC_DIR)
VIEWS_CHECK_ENV := RELEASE=$(RELEASE) VIEWS_LIB_DIR=$(VIEWS_LIB_DIR) DESIGN=$(DESIGN)

.PHONY: views views-check views-slack views-slack-check views-liberty views-bad views-1.1 views-1.2 views-s4 views-1.3 \
    views-1.4

views: $(VIEWS_DIR)/done

# Copy the kit's Liberty for the timer, with the enable condition taken off the clock gates
# With scan_en held at 1 the timer passes no edge through a conditioned gate and leaves every
# gated register unclocked in shift mode, where sign-off times them.
$(VIEWS_LIB_DIR)/done:
	@rm -rf $(VIEWS_LIB_DIR) && mkdir -p $(VIEWS_LIB_DIR)
	@for lib in $(PLATFORM)/lib/NLDM/*.lib*; do \
	    name=$$(basename $$lib .gz); \
	    case $$name in \
	        *_SEQ_*) zcat -f $$lib | sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' > $(VIEWS_LIB_DIR)/$$name; \
	            dropped=$$(( $$(zcat -f $$lib | wc -l) - $$(wc -l < $(VIEWS_LIB_DIR)/$$name) )); \
	            echo "views: $$name without $$dropped clock gate conditions"; \
	            [ $$dropped -gt 0 ] || { echo "views: FAIL: no clock gate condition in $$lib"; exit 1; } ;; \
	        *) ln -s $$lib $(VIEWS_LIB_DIR)/$$(basename $$lib) ;; \
	    esac; \
	done
	@touch $@

# Check a views folder: files, abstract, layout, then each mode's constraints in a fresh timer
# The pin order must equal the reference with the pin places (VIEWS_PIN_ORDER_KEEP=places), or in order,
# edge and layer alone (order), for a layout on an outline of its own.
# Each corner's constraints are timed at their corner and their slacks recorded. The constraints for all
# corners together are read at SS for errors and unconstrained endpoints only.
# Usage: $(call views_check,FOLDER)
define views_check
	$(PYTHON) scripts/check_views.py $(1) $(DESIGN) $(RELEASE) \
	    $(if $(VIEWS_PIN_ORDER_REFERENCE),$(VIEWS_PIN_ORDER_REFERENCE) $(VIEWS_PIN_ORDER_KEEP))
	@rm -f $(1)/logs/timing.tsv
	@check() { \
	    log=$(1)/logs/timing_$${3%.sdc}.log; \
	    $(VIEWS_CHECK_ENV) VIEWS_DIR=$(1) VIEW_MODE=$$1 VIEW_CORNER=$$2 VIEW_SDC=$$3 VIEW_RECORD=$$4 \
	        $(VIEWS_TIMER) scripts/check_view_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep '^check_view_timing: ' $$log | tail -n 1; \
	    grep -q '^check_view_timing: PASS' $$log && [ $$status -eq 0 ] || \
	        { tail -n 5 $$log; echo "check_view_timing: FAIL: $$3 at $$2, see $$log"; exit 1; }; \
	}; \
	for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	        check $$mode $$corner $${mode}_$$corner.sdc $(1)/logs/timing.tsv || exit 1; \
	    done; \
	    check $$mode SS $$mode.sdc "" || exit 1; \
	done
endef

# Extract again and write the constraints in the open tools, and each corner's constraints and Liberty
# in sessions of their own, as sign-off times each corner alone. With several corners loaded, the
# reference register of the port budgets is the one nearest the mean at every corner, not at each, and
# every Liberty view gets the slow corner's clock-to-output. The abstract, pin order and copies come
# from the slow session.
# Each timing model gets the derates of the function constraints on its clock-to-output arcs, which
# the model writer leaves out, and the outputs that the open timer lumps are moved toward the lumped
# load, as the Liberty session lists them, before it becomes the view.
# Record the folder of the mode constraints, so that a change writes the views again
$(VIEWS_DIR)_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(VIEWS_SDC_DIR)" | cmp -s - $@ || echo "$(VIEWS_SDC_DIR)" > $@

$(VIEWS_DIR)/done: $(VIEWS_DIR)_settings.txt $(VIEWS_LIB_DIR)/done $(VIEWS_LAYOUT) $(PNR_SCRIPTS)/views.tcl $(VIEWS_SDC) \
        scripts/release_memories.tcl scripts/check_views.py scripts/check_view_timing.tcl scripts/view_design.tcl scripts/views_manifest.py \
        scripts/derate_view_liberty.py $(VIEWS_MODEL_SETTINGS)
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	@run() { \
	    log=$(VIEWS_DIR)/logs/$$1.log; shift; echo "views: $$(basename $$log .log) -> $$log"; \
	    env $(VIEWS_ENV) "$$@" > $$log 2>&1 || { tail -n 20 $$log; echo "views: FAIL: $$(basename $$log .log)"; exit 1; }; \
	    grep -E '^(views|derate_view_liberty): ' $$log || true; \
	}; \
	run parasitics VIEW_TASK=parasitics $(VIEWS_OPENROAD) $(PNR_SCRIPTS)/views.tcl && \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS) all; do \
	    run constraints_$${mode}_$$corner VIEW_TASK=constraints VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	        $(VIEWS_OPENROAD) $(PNR_SCRIPTS)/views.tcl || exit 1; \
	done; done && \
	for corner in $(VIEWS_CORNERS); do \
	    run liberty_$$corner VIEW_TASK=liberty VIEW_CORNER=$$corner $(PNR_RUN) $(PNR_SCRIPTS)/views.tcl || exit 1; \
	    run derate_$$corner $(PYTHON) scripts/derate_view_liberty.py $(VIEWS_DIR)/logs/$(DESIGN)_$${corner}_model.lib \
	        $(VIEWS_SDC_DIR)/func.sdc $(VIEWS_DIR)/$(DESIGN)_$$corner.lib $(VIEWS_DIR)/logs/$(DESIGN)_$${corner}_lumped.tsv || exit 1; \
	done
	$(call views_check,$(VIEWS_DIR))
	$(PYTHON) scripts/views_manifest.py $(VIEWS_DIR) $(VIEWS_PNR_DIR) "$(VIEWS_RUN)" $(VIEWS_PIN_ORDER_REFERENCE)
	@touch $@

# Check the views again without rebuilding them
views-check: $(VIEWS_LIB_DIR)/done
	$(call views_check,$(VIEWS_DIR))

# Compare the fresh timer's slacks with the sign-off figures of the same layout, and each corner's
# reference registers with those of the constraints that sign-off read at that corner
views-slack: $(VIEWS_DIR)/done
	$(PYTHON) scripts/compare_view_slack.py $(VIEWS_DIR) $(VIEWS_SIGNOFF_REPORT) $(VIEWS_TOLERANCE_PS)

# Compare them again without rebuilding the views
views-slack-check:
	$(PYTHON) scripts/compare_view_slack.py $(VIEWS_DIR) $(VIEWS_SIGNOFF_REPORT) $(VIEWS_TOLERANCE_PS)

# Compare each Liberty view with a fresh timer on the view netlist, parasitics and constraints
views-liberty: $(VIEWS_LIB_DIR)/done
	$(PYTHON) scripts/compare_view_liberty.py $(VIEWS_DIR) $(DESIGN) "$(VIEWS_LIBERTY_CORNERS)" \
	    "$(VIEWS_TIMER)" "$(VIEWS_CHECK_ENV) VIEW_DERATE=$(VIEWS_LIBERTY_DERATE)" \
	    $(VIEWS_LIBERTY_CLOCK_SLEW_PS) $(VIEWS_LIBERTY_DATA_SLEW_PS) $(VIEWS_LIBERTY_LOAD_FF) \
	    $(VIEWS_LIBERTY_TOLERANCE_PS) $(VIEWS_DIR)/logs/liberty_compare.tsv "$(VIEWS_LIBERTY_SAFE)"

# Plant each fault of tests/cases/views_*.sh in a copy of the views and require the failure that
# its expect line names, from views-check or from the target that its target line names
# Each copy is held to the pin order of the views that it was copied from.
views-bad: $(VIEWS_DIR)/done
	@status=0; \
	for case in $(VIEWS_BAD_CASES); do \
	    name=$$(basename $$case .sh); copy=$(VIEWS_BAD_DIR)/$$name; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    target=$$(sed -n 's/^# target: //p' $$case); \
	    rm -rf $$copy && mkdir -p $(VIEWS_BAD_DIR) && cp -r $(VIEWS_DIR) $$copy && rm -f $$copy/done; \
	    echo "views-bad: $$name plants a fault and must fail $${target:-views-check} with '$$expect'"; \
	    if [ -z "$$expect" ] || ! sh $$case $$copy; then \
	        echo "views-bad: FAIL: $$name could not plant its fault"; status=1; continue; \
	    fi; \
	    $(MAKE) --no-print-directory $${target:-views-check} VIEWS_DIR=$$copy \
	        VIEWS_PIN_ORDER_REFERENCE=$(VIEWS_DIR)/pin_order.txt > $$copy/logs/check.log 2>&1; \
	    result=$$?; \
	    if [ $$result -ne 0 ] && grep -qF -- "$$expect" $$copy/logs/check.log; then \
	        echo "views-bad: $$name caught: $$(grep -F -- "$$expect" $$copy/logs/check.log | head -n 1)"; \
	    else \
	        echo "views-bad: FAIL: $$name was not caught, see $$copy/logs/check.log"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-bad: PASS: every planted fault failed the check"; fi; \
	exit $$status

# Make the views of release 1.1 from its own layout, beside those of 1.0
# Usage: make views-1.1 VIEWS_RUN=NAME
VIEWS_ECO := VIEWS_PNR_DIR=$(ECO_BUILD)/pnr VIEWS_DIR=$(ECO_BUILD)/views \
    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_1.1/report.json VIEWS_PIN_ORDER_REFERENCE=$(BUILD)/views/pin_order.txt

views-1.1:
	$(MAKE) --no-print-directory views views-slack $(VIEWS_ECO)
	$(MAKE) --no-print-directory views-liberty $(VIEWS_ECO)

# Make the views of release 1.2 from its own layout, held to the pin order of 1.0's views
# Usage: make views-1.2 VIEWS_RUN=NAME
VIEWS_R12 := VIEWS_PNR_DIR=$(R12_PNR_DIR) VIEWS_DIR=$(R12_BUILD)/views \
    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_1.2/report.json VIEWS_PIN_ORDER_REFERENCE=$(BUILD)/views/pin_order.txt

views-1.2: $(BUILD)/views/done
	$(MAKE) --no-print-directory views views-slack $(VIEWS_R12)
	$(MAKE) --no-print-directory views-liberty $(VIEWS_R12)

# Make the views of derivative S4 from its own layout and mode constraints, held to the pin order of 1.0's views
# Usage: make views-s4 VIEWS_RUN=NAME
# S4's outline is its own, so its pins keep 1.0's order, edges and layers but not their places. S4's make
# variables come in after this file, so the list is expanded where it is used.
VIEWS_S4 = VIEWS_PNR_DIR=$(S4_PNR_DIR) VIEWS_DIR=$(S4_BUILD)/views VIEWS_SDC_DIR=constraints/s4 \
    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_s4/report.json VIEWS_PIN_ORDER_REFERENCE=$(BUILD)/views/pin_order.txt \
    VIEWS_PIN_ORDER_KEEP=order

views-s4: $(BUILD)/views/done
	$(MAKE) --no-print-directory views views-slack $(VIEWS_S4)
	$(MAKE) --no-print-directory views-liberty $(VIEWS_S4)

# Make the views of release 1.3 from its own layout and mode constraints, held to the pin order of 1.0's views
# Usage: make views-1.3 VIEWS_RUN=NAME
VIEWS_R13 = VIEWS_PNR_DIR=$(R13_PNR_DIR) VIEWS_DIR=$(R13_BUILD)/views VIEWS_SDC_DIR=constraints/r13 \
    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_1.3/report.json VIEWS_PIN_ORDER_REFERENCE=$(BUILD)/views/pin_order.txt

views-1.3: $(BUILD)/views/done
	$(MAKE) --no-print-directory views views-slack $(VIEWS_R13)
	$(MAKE) --no-print-directory views-liberty $(VIEWS_R13)

# Make the views of release 1.4 from its own layout, held to the pin order of 1.0's views
# Usage: make views-1.4 VIEWS_RUN=NAME
VIEWS_R14 := VIEWS_PNR_DIR=$(BUILD)/r14/pnr VIEWS_DIR=$(BUILD)/r14/views \
    VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_1.4/report.json VIEWS_PIN_ORDER_REFERENCE=$(BUILD)/views/pin_order.txt

views-1.4: $(BUILD)/views/done
	$(MAKE) --no-print-directory views views-slack $(VIEWS_R14)
	$(MAKE) --no-print-directory views-liberty $(VIEWS_R14)
