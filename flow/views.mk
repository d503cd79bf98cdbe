# Hand-off views

VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_FILES := $(DESIGN).lef $(DESIGN).gds $(DESIGN).v $(DESIGN).spef func.sdc shift.sdc pin_order.txt \
    $(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(corner).lib)

.PHONY: views

views: $(VIEWS_DIR)/done

# Write each corner's Liberty in a session of its own, because with several corners loaded every
# view gets the slow corner's clock-to-output. The slow session also writes the abstract, the pin
# order and the copies.
$(VIEWS_DIR)/done: $(PNR_DIR)/final.odb $(PNR_SCRIPTS)/views.tcl constraints/func.sdc constraints/shift.sdc
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	@for corner in $(VIEWS_CORNERS); do \
	    log=$(VIEWS_DIR)/logs/$$corner.log; \
	    echo "views: $$corner -> $$log"; \
	    $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner $(PNR_RUN) $(PNR_SCRIPTS)/views.tcl > $$log 2>&1 || \
	        { tail -n 20 $$log; echo "views: $$corner failed"; exit 1; }; \
	    grep '^views: ' $$log; \
	done

	@echo "views: checking $(VIEWS_DIR)"
	@for file in $(VIEWS_FILES); do \
	    [ -s $(VIEWS_DIR)/$$file ] || { echo "views: FAIL: $(VIEWS_DIR)/$$file missing or empty"; exit 1; }; \
	done
	@awk '/^module $(DESIGN) /{inside = 1} inside && /^endmodule/{exit} \
	    inside && $$1 ~ /^(input|output|inout)$$/ { \
	        if ($$2 ~ /^\[/) { \
	            split(substr($$2, 2, length($$2) - 2), range, ":"); name = $$3; sub(/;$$/, "", name); \
	            low = range[1] < range[2] ? range[1] : range[2]; high = range[1] + range[2] - low; \
	            for (bit = low; bit <= high; bit++) print name "[" bit "]"; \
	        } else { name = $$2; sub(/;$$/, "", name); print name } \
	    }' $(VIEWS_DIR)/$(DESIGN).v | sort > $(VIEWS_DIR)/logs/ports.txt
	@awk '$$1 == "PIN" {print $$2}' $(VIEWS_DIR)/$(DESIGN).lef | sort > $(VIEWS_DIR)/logs/lef_pins.txt
	@ports=$$(wc -l < $(VIEWS_DIR)/logs/ports.txt); \
	    missing=$$(comm -23 $(VIEWS_DIR)/logs/ports.txt $(VIEWS_DIR)/logs/lef_pins.txt); \
	    if [ "$$ports" -eq 0 ]; then echo "views: FAIL: no ports read from $(DESIGN).v"; exit 1; fi; \
	    if [ -n "$$missing" ]; then echo "views: FAIL: ports missing from $(DESIGN).lef:" $$missing; exit 1; fi; \
	    for supply in VDD VSS; do \
	        grep -qx $$supply $(VIEWS_DIR)/logs/lef_pins.txt || { echo "views: FAIL: no $$supply pin in $(DESIGN).lef"; exit 1; }; \
	    done; \
	    echo "views: PASS: $(words $(VIEWS_FILES)) files, $$ports ports and VDD, VSS in $(DESIGN).lef"
	@touch $@
